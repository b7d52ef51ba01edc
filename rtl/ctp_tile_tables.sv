// =============================================================================
// ctp_tile_tables.sv : gain and threshold sets by crossing parity
// =============================================================================

module ctp_tile_tables
  import ctp_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic                                           tw_valid,
  input  logic                                           tw_first,
  input  logic                                           cfg_apply,
  input  logic                                           rp_valid,
  input  logic                                           rp_first,
  input  logic                                           replay_busy,
  input  logic [RINGS_PER_TILE*8*GAIN_BITS+CAL_BITS-1:0] ring_tables,
  output logic [RINGS_PER_TILE*8*GAIN_BITS-1:0]          live_gains,
  output logic [RINGS_PER_TILE*8*GAIN_BITS-1:0]          replay_gains,
  output logic [CAL_BITS-1:0]                            replay_threshold
);

  localparam int GAIN_SET_BITS = RINGS_PER_TILE * 8 * GAIN_BITS;
  localparam int SET_BITS      = GAIN_SET_BITS + CAL_BITS;

  // ---------------------------------------------------------------------------
  // Crossing parity
  // ---------------------------------------------------------------------------
  // Each parity toggles at a first word and names the set of the crossing in
  // its pass. Reset sets both to 1, so the first crossing takes set 0.
  logic live_set;
  logic replay_set;
  logic live_start;
  logic replay_start;

  assign live_start   = tw_valid && tw_first;
  assign replay_start = rp_valid && rp_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_set   <= 1'b1;
      replay_set <= 1'b1;
    end else begin
      live_set   <= live_set ^ live_start;
      replay_set <= replay_set ^ replay_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Set loads from the ring bytes
  // ---------------------------------------------------------------------------
  // The ring bytes are held still during an update, and the path is bounded
  // by constraint, so they are taken without a synchronizer. The sets have no
  // reset and hold their value through it by the load select. An apply with
  // a first word loads that crossing's set, and one alone loads both.
  logic [1:0]               load_set;
  logic [1:0][SET_BITS-1:0] table_set;

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic                set_clk;
    logic [SET_BITS-1:0] stored;

    assign load_set[set] = rst_n && cfg_apply && (!live_start || live_set != 1'(set));

    ctp_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (load_set[set] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      stored <= load_set[set] ? ring_tables : stored;
    end

    assign table_set[set] = stored;

    // A set is reloaded only after the last pass-two use by its crossing
    set_free : assert property (
      @(posedge clk) disable iff (!rst_n) load_set[set] |=> !(replay_busy && replay_set == 1'(set))
    );
  end

  // ---------------------------------------------------------------------------
  // Selected sets
  // ---------------------------------------------------------------------------
  assign live_gains       = table_set[live_set][GAIN_SET_BITS-1:0];
  assign replay_gains     = table_set[replay_set][GAIN_SET_BITS-1:0];
  assign replay_threshold = table_set[replay_set][SET_BITS-1:GAIN_SET_BITS];

endmodule
