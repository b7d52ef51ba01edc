// =============================================================================
// ctp_schedule.sv : crossing start, edge counters and input errors
// =============================================================================

module ctp_schedule
  import ctp_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  in_valid,
  input  logic                  in_first,
  output logic                  start,
  output logic                  idle,
  output logic                  word,
  output logic [4:0]            early_edge,
  output logic [5:0]            middle_edge,
  output logic [6:0]            late_edge,
  output logic                  early_bank,
  output logic [COUNT_BITS-1:0] middle_count,
  output logic                  middle_error
);

  // Each counter holds the crossing edge that comes next, and 0 when idle
  localparam logic [4:0] LAST_WORD   = 5'(WORDS - 1);
  localparam logic [4:0] EARLY_LAST  = 5'(CROSSING_CYCLES - 1);
  localparam logic [5:0] MIDDLE_BASE = 6'(CROSSING_CYCLES);
  localparam logic [5:0] MIDDLE_LAST = 6'(2 * CROSSING_CYCLES - 1);
  localparam logic [6:0] LATE_BASE   = 7'(2 * CROSSING_CYCLES);
  localparam logic [6:0] LATE_LAST   = 7'(LATENCY);

  logic early_end;
  logic middle_end;
  logic late_end;

  assign start      = in_valid && in_first && early_edge == '0 && core_reset_n;
  assign idle       = early_edge == '0 && middle_edge == '0;
  assign word       = early_edge != '0 && early_edge <= LAST_WORD;
  assign early_end  = early_edge == EARLY_LAST;
  assign middle_end = middle_edge == MIDDLE_LAST;
  assign late_end   = late_edge == LATE_LAST;

  // ---------------------------------------------------------------------------
  // Edge counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      early_edge  <= '0;
      middle_edge <= '0;
      late_edge   <= '0;
    end else begin
      if (start) begin
        early_edge <= 5'd1;
      end else if (early_end) begin
        early_edge <= '0;
      end else if (early_edge != '0) begin
        early_edge <= early_edge + 5'd1;
      end

      if (early_end) begin
        middle_edge <= MIDDLE_BASE;
      end else if (middle_end) begin
        middle_edge <= '0;
      end else if (middle_edge != '0) begin
        middle_edge <= middle_edge + 6'd1;
      end

      if (middle_end) begin
        late_edge <= LATE_BASE;
      end else if (late_end) begin
        late_edge <= '0;
      end else if (late_edge != '0) begin
        late_edge <= late_edge + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing count and input errors
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] count;
  logic                  error;

  assign early_bank = count[0];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count <= '0;
    end else if (early_end) begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      error <= 1'b0;
    end else if (word) begin
      error <= error || !in_valid || in_first;
    end else if (early_edge != '0) begin
      error <= error || in_valid;
    end
  end

  // Handed to the middle window with the crossing
  always_ff @(posedge clk) begin
    if (early_end) begin
      middle_count <= count;
      middle_error <= error || in_valid;
    end
  end

endmodule
