// =============================================================================
// ctp_handshake.sv : core side of the configuration update
// =============================================================================

module ctp_handshake (
  input  logic clk,
  input  logic core_reset_n,
  input  logic request,
  input  logic start,
  input  logic idle,
  output logic apply,
  output logic coefficient_load,
  output logic busy,
  output logic complete
);

  // ---------------------------------------------------------------------------
  // Request from the ring clock
  // ---------------------------------------------------------------------------
  logic request_seen;

  ctp_sync u_request_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (request),
    .q       (request_seen)
  );

  // ---------------------------------------------------------------------------
  // Set loads at two crossing starts, or at once with no crossing in flight
  // ---------------------------------------------------------------------------
  // Waiting is idle with the request seen. A request that falls between the
  // two loads still gets the second one, but raises no done. An idle load
  // fills both sets and the coefficients, and a start at the same edge wins.
  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    COMPLETE
  } state_t;

  state_t state;
  logic   intact;
  logic   first_load;
  logic   second_load;
  logic   idle_load;

  assign first_load  = start && request_seen && state == IDLE;
  assign second_load = start && state == FIRST;
  assign idle_load   = !start && idle && (request_seen && state == IDLE || state == FIRST);
  assign apply       = first_load || second_load || idle_load;

  // Flags toward the ring clock come straight from flops, so that the
  // synchronizer there never samples a decoding glitch.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy     <= 1'b0;
      complete <= 1'b0;
    end else begin
      busy     <= request_seen || state != IDLE;
      complete <= state == COMPLETE;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state            <= IDLE;
      intact           <= 1'b0;
      coefficient_load <= 1'b0;
    end else begin
      coefficient_load <= first_load || idle_load;

      case (state)
        IDLE: begin
          if (first_load) begin
            state  <= FIRST;
            intact <= 1'b1;
          end else if (idle_load) begin
            state <= COMPLETE;
          end
        end

        FIRST: begin
          if (second_load || idle_load) begin
            state <= intact && request_seen ? COMPLETE : IDLE;
          end else if (!request_seen) begin
            intact <= 1'b0;
          end
        end

        default: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
