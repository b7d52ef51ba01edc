// =============================================================================
// ctp_ring_top.sv : coefficient ring bytes and ring side of the handshake
// =============================================================================

module ctp_ring_top
  import ctp_pkg::*;
(
  input  logic                           ring_clk,
  input  logic                           ring_reset_n,
  input  logic                           scan_en,
  input  logic                           ring_shift,
  input  logic                           ring_update,
  input  logic [7:0]                     ring_din,
  input  logic                           core_busy,
  input  logic                           core_complete,
  output logic                           shift,
  output logic                           request,
  output logic                           ring_done,
  output logic [7:0]                     ring_dout,
  output logic [ROWS-1:0][COEF_BITS-1:0] ring_cx,
  output logic [ROWS-1:0][COEF_BITS-1:0] ring_cy
);

  localparam int LAST_BYTE = TOP_RING_BYTES - 1;

  // ---------------------------------------------------------------------------
  // Request and done
  // ---------------------------------------------------------------------------
  // The first request register stops the shifts. The second one goes to the
  // core, a ring cycle later, so the copy never meets the last shift. It
  // stays high until the core's busy flag answers, and shifts wait for that
  // flag too, so a short request or a ring reset cannot let a shift in
  // between the core's two loads.
  logic request_first;
  logic busy_seen;
  logic complete_seen;

  ctp_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .d       ({core_busy, core_complete}),
    .q       ({busy_seen, complete_seen})
  );

  // Done rises only while the loader still holds the request, and is held
  // through a core reset until the request is low and the core has no load
  // left
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request_first <= 1'b0;
      request       <= 1'b0;
      ring_done     <= 1'b0;
    end else begin
      request_first <= ring_update;
      request       <= request_first || request && !busy_seen;

      if (complete_seen && request_first) begin
        ring_done <= 1'b1;
      end else if (!request && !busy_seen) begin
        ring_done <= 1'b0;
      end
    end
  end

  assign shift = ring_shift && ring_reset_n && !request_first && !request && !ring_done && !busy_seen;

  // ---------------------------------------------------------------------------
  // Ring bytes
  // ---------------------------------------------------------------------------
  // No reset here, so the gate opens on the accepted shift alone
  logic                           shift_clk;
  logic [TOP_RING_BYTES-1:0][7:0] ring_byte;

  ctp_clock_gate u_shift_gate (
    .clk       (ring_clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    ring_byte <= {ring_byte[LAST_BYTE-1:0], ring_din};
  end

  assign ring_dout = ring_byte[LAST_BYTE];

  // ---------------------------------------------------------------------------
  // Coefficients, four bytes a row
  // ---------------------------------------------------------------------------
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign ring_cx[row] = {ring_byte[4*row + 1][3:0], ring_byte[4*row]};
    assign ring_cy[row] = {ring_byte[4*row + 3][3:0], ring_byte[4*row + 2]};
  end

endmodule
