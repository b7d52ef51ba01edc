// =============================================================================
// ctp_feeder.sv : input word registers under each tile
// =============================================================================

module ctp_feeder
  import ctp_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            core_reset_n,
  input  logic                                            scan_en,
  input  logic                                            start,
  input  logic                                            word,
  input  logic                                            apply,
  input  logic                                            in_valid,
  input  logic [2*RINGS*RAW_BITS-1:0]                     in_tower,
  input  logic [4*CAL_BITS-1:0]                           in_halo,
  output logic [TILES-1:0]                                tw_valid,
  output logic [TILES-1:0]                                tw_first,
  output logic [TILES-1:0]                                tw_apply,
  output logic [TILES-1:0][2*RINGS_PER_TILE*RAW_BITS-1:0] tw_et,
  output logic [2*CAL_BITS-1:0]                           halo_west,
  output logic [2*CAL_BITS-1:0]                           halo_east
);

  localparam int SLICE_BITS = RINGS_PER_TILE * RAW_BITS;
  localparam int ROW_BITS   = RINGS * RAW_BITS;

  // ---------------------------------------------------------------------------
  // Word gates
  // ---------------------------------------------------------------------------
  // The gates open at the crossing's first edge, whose start comes straight
  // from in_first and in_valid, and at the twelve word edges after it.
  logic             in_reset;
  logic             word_open;
  logic [TILES-1:0] word_clk;

  assign in_reset  = !core_reset_n;
  assign word_open = start || word || in_reset;

  // ---------------------------------------------------------------------------
  // Tile words, one copy of the control under each tile
  // ---------------------------------------------------------------------------
  // A word missing inside a crossing is taken as zero
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [2*SLICE_BITS-1:0] tile_word;

    ctp_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_open),
      .scan_en   (scan_en),
      .gated_clk (word_clk[t])
    );

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        tw_valid[t] <= 1'b0;
        tw_first[t] <= 1'b0;
        tw_apply[t] <= 1'b0;
      end else begin
        tw_valid[t] <= start || word;
        tw_first[t] <= start;
        tw_apply[t] <= apply;
      end
    end

    always_ff @(posedge word_clk[t]) begin
      if (in_valid) begin
        tile_word <= {in_tower[ROW_BITS + t*SLICE_BITS +: SLICE_BITS],
                      in_tower[t*SLICE_BITS +: SLICE_BITS]};
      end else begin
        tile_word <= '0;
      end
    end

    assign tw_et[t] = tile_word;
  end

  // ---------------------------------------------------------------------------
  // Halo towers, low row in the low half
  // ---------------------------------------------------------------------------
  // Each side rides on the gate of its end tile
  always_ff @(posedge word_clk[0]) begin
    if (in_valid) begin
      halo_west <= {in_halo[2*CAL_BITS +: CAL_BITS], in_halo[0 +: CAL_BITS]};
    end else begin
      halo_west <= '0;
    end
  end

  always_ff @(posedge word_clk[TILES-1]) begin
    if (in_valid) begin
      halo_east <= {in_halo[3*CAL_BITS +: CAL_BITS], in_halo[CAL_BITS +: CAL_BITS]};
    end else begin
      halo_east <= '0;
    end
  end

endmodule
