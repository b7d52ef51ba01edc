// =============================================================================
// ctp.sv : Cliffside-CTP block top
// =============================================================================

module ctp
  import ctp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic [383:0]           in_tower,
  input  logic [35:0]            in_halo,
  output logic                   res_valid,
  output logic                   res_first,
  output logic [63:0]            res_data,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  input  logic [7:0]             ring_din,
  output logic [7:0]             ring_dout,
  output logic                   ring_done,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_BITS = 2 * RINGS_PER_TILE * RAW_BITS;
  localparam int LIST_BITS = CLUSTERS_PER_TILE * TILE_CLUSTER_BITS;
  localparam int TOP_CHAIN = TILES * TILE_SCAN_CHAINS;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic ring_reset_n;

  ctp_sync #(
    .CLEAR (1'b1)
  ) u_core_reset_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_reset_n)
  );

  ctp_sync #(
    .CLEAR (1'b1)
  ) u_ring_reset_sync (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .d       (1'b1),
    .q       (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Crossing schedule
  // ---------------------------------------------------------------------------
  logic                  start;
  logic                  idle;
  logic                  word;
  logic [4:0]            early_edge;
  logic [5:0]            middle_edge;
  logic [6:0]            late_edge;
  logic                  early_bank;
  logic [COUNT_BITS-1:0] middle_count;
  logic                  middle_error;

  ctp_schedule u_schedule (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .start        (start),
    .idle         (idle),
    .word         (word),
    .early_edge   (early_edge),
    .middle_edge  (middle_edge),
    .late_edge    (late_edge),
    .early_bank   (early_bank),
    .middle_count (middle_count),
    .middle_error (middle_error)
  );

  // ---------------------------------------------------------------------------
  // Configuration ring and update handshake
  // ---------------------------------------------------------------------------
  logic                           shift;
  logic                           request;
  logic                           apply;
  logic                           coefficient_load;
  logic                           core_busy;
  logic                           core_complete;
  logic [TILES-1:0][7:0]          tile_ring;
  logic [ROWS-1:0][COEF_BITS-1:0] ring_cx;
  logic [ROWS-1:0][COEF_BITS-1:0] ring_cy;

  ctp_ring_top u_ring (
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .scan_en       (scan_en),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_din      (tile_ring[TILES-1]),
    .core_busy     (core_busy),
    .core_complete (core_complete),
    .shift         (shift),
    .request       (request),
    .ring_done     (ring_done),
    .ring_dout     (ring_dout),
    .ring_cx       (ring_cx),
    .ring_cy       (ring_cy)
  );

  ctp_handshake u_handshake (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .request          (request),
    .start            (start),
    .idle             (idle),
    .apply            (apply),
    .coefficient_load (coefficient_load),
    .busy             (core_busy),
    .complete         (core_complete)
  );

  // ---------------------------------------------------------------------------
  // Feeder
  // ---------------------------------------------------------------------------
  logic [TILES-1:0]                tw_valid;
  logic [TILES-1:0]                tw_first;
  logic [TILES-1:0]                tw_apply;
  logic [TILES-1:0][TILE_BITS-1:0] tw_et;
  logic [2*CAL_BITS-1:0]           halo_west;
  logic [2*CAL_BITS-1:0]           halo_east;

  ctp_feeder u_feeder (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .start        (start),
    .word         (word),
    .apply        (apply),
    .in_valid     (in_valid),
    .in_tower     (in_tower),
    .in_halo      (in_halo),
    .tw_valid     (tw_valid),
    .tw_first     (tw_first),
    .tw_apply     (tw_apply),
    .tw_et        (tw_et),
    .halo_west    (halo_west),
    .halo_east    (halo_east)
  );

  // ---------------------------------------------------------------------------
  // Replay banks
  // ---------------------------------------------------------------------------
  logic [TILES-1:0]                rp_valid;
  logic [TILES-1:0]                rp_first;
  logic [TILES-1:0][TILE_BITS-1:0] rp_et;
  logic [2*CAL_BITS-1:0]           exchange_west;
  logic [2*CAL_BITS-1:0]           exchange_east;
  logic [CAL_BITS-1:0]             rho;

  ctp_replay u_replay (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .early_edge    (early_edge),
    .middle_edge   (middle_edge),
    .early_bank    (early_bank),
    .middle_bank   (middle_count[0]),
    .tw_et         (tw_et),
    .halo_west     (halo_west),
    .halo_east     (halo_east),
    .rho           (rho),
    .rp_valid      (rp_valid),
    .rp_first      (rp_first),
    .rp_et         (rp_et),
    .exchange_west (exchange_west),
    .exchange_east (exchange_east)
  );

  // ---------------------------------------------------------------------------
  // Median and rho
  // ---------------------------------------------------------------------------
  logic [TILES-1:0]                         rgn_valid;
  logic [TILES-1:0][ROWS/4*REGION_BITS-1:0] rgn_sum;

  ctp_median u_median (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .early_edge   (early_edge),
    .middle_edge  (middle_edge),
    .region_valid (rgn_valid),
    .region_sums  (rgn_sum),
    .rho          (rho)
  );

  // ---------------------------------------------------------------------------
  // Energy sums
  // ---------------------------------------------------------------------------
  logic [TILES-1:0]                  row_valid;
  logic [TILES-1:0][2*ROW3_BITS-1:0] row_sum;
  logic [15:0]                       sum_et;
  logic [17:0]                       sum_x;
  logic [17:0]                       sum_y;

  ctp_sums u_sums (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .early_edge       (early_edge),
    .coefficient_load (coefficient_load),
    .ring_cx          (ring_cx),
    .ring_cy          (ring_cy),
    .row_valid        (row_valid),
    .row_sum          (row_sum),
    .sum_et           (sum_et),
    .sum_x            (sum_x),
    .sum_y            (sum_y)
  );

  // ---------------------------------------------------------------------------
  // Merge and result words
  // ---------------------------------------------------------------------------
  logic [TILES-1:0]                cl_valid;
  logic [TILES-1:0][LIST_BITS-1:0] cl_data;
  logic [8*CLUSTER_BITS-1:0]       clusters;

  ctp_merge u_merge (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .late_edge    (late_edge),
    .cl_valid     (cl_valid),
    .cl_data      (cl_data),
    .clusters     (clusters)
  );

  ctp_results u_results (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .middle_edge  (middle_edge),
    .late_edge    (late_edge),
    .middle_count (middle_count),
    .middle_error (middle_error),
    .sum_et       (sum_et),
    .sum_x        (sum_x),
    .sum_y        (sum_y),
    .clusters     (clusters),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .res_data     (res_data)
  );

  // ---------------------------------------------------------------------------
  // Tiles, west to east
  // ---------------------------------------------------------------------------
  // Each tile passes its edge columns to both neighbours and its ring bytes
  // east. Its region sums, row sums and cluster list are taken with its own
  // valid flags.
  logic [TILES-1:1][2*CAL_BITS-1:0] exchange_west_out;
  logic [TILES-2:0][2*CAL_BITS-1:0] exchange_east_out;

  // verilator lint_off PINCONNECTEMPTY

  ctp_tile u_tile0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ring_clk   (ring_clk),
    .ring_shift (shift),
    .cfg_apply  (tw_apply[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4:0]),
    .scan_out   (scan_out[4:0]),
    .tw_valid   (tw_valid[0]),
    .tw_first   (tw_first[0]),
    .tw_et      (tw_et[0]),
    .rp_valid   (rp_valid[0]),
    .rp_first   (rp_first[0]),
    .rp_et      (rp_et[0]),
    .rho        (rho),
    .rgn_valid  (rgn_valid[0]),
    .rgn_sum    (rgn_sum[0]),
    .row_valid  (row_valid[0]),
    .row_sum    (row_sum[0]),
    .cl_valid   (cl_valid[0]),
    .cl_data    (cl_data[0]),
    .ex_w_in    (exchange_west),
    .ex_e_in    (exchange_west_out[1]),
    .ex_w_out   (),
    .ex_e_out   (exchange_east_out[0]),
    .ring_din   (ring_din),
    .ring_dout  (tile_ring[0])
  );

  ctp_tile u_tile1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ring_clk   (ring_clk),
    .ring_shift (shift),
    .cfg_apply  (tw_apply[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:5]),
    .scan_out   (scan_out[9:5]),
    .tw_valid   (tw_valid[1]),
    .tw_first   (tw_first[1]),
    .tw_et      (tw_et[1]),
    .rp_valid   (rp_valid[1]),
    .rp_first   (rp_first[1]),
    .rp_et      (rp_et[1]),
    .rho        (rho),
    .rgn_valid  (rgn_valid[1]),
    .rgn_sum    (rgn_sum[1]),
    .row_valid  (row_valid[1]),
    .row_sum    (row_sum[1]),
    .cl_valid   (cl_valid[1]),
    .cl_data    (cl_data[1]),
    .ex_w_in    (exchange_east_out[0]),
    .ex_e_in    (exchange_west_out[2]),
    .ex_w_out   (exchange_west_out[1]),
    .ex_e_out   (exchange_east_out[1]),
    .ring_din   (tile_ring[0]),
    .ring_dout  (tile_ring[1])
  );

  ctp_tile u_tile2 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ring_clk   (ring_clk),
    .ring_shift (shift),
    .cfg_apply  (tw_apply[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:10]),
    .scan_out   (scan_out[14:10]),
    .tw_valid   (tw_valid[2]),
    .tw_first   (tw_first[2]),
    .tw_et      (tw_et[2]),
    .rp_valid   (rp_valid[2]),
    .rp_first   (rp_first[2]),
    .rp_et      (rp_et[2]),
    .rho        (rho),
    .rgn_valid  (rgn_valid[2]),
    .rgn_sum    (rgn_sum[2]),
    .row_valid  (row_valid[2]),
    .row_sum    (row_sum[2]),
    .cl_valid   (cl_valid[2]),
    .cl_data    (cl_data[2]),
    .ex_w_in    (exchange_east_out[1]),
    .ex_e_in    (exchange_west_out[3]),
    .ex_w_out   (exchange_west_out[2]),
    .ex_e_out   (exchange_east_out[2]),
    .ring_din   (tile_ring[1]),
    .ring_dout  (tile_ring[2])
  );

  ctp_tile u_tile3 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ring_clk   (ring_clk),
    .ring_shift (shift),
    .cfg_apply  (tw_apply[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:15]),
    .scan_out   (scan_out[19:15]),
    .tw_valid   (tw_valid[3]),
    .tw_first   (tw_first[3]),
    .tw_et      (tw_et[3]),
    .rp_valid   (rp_valid[3]),
    .rp_first   (rp_first[3]),
    .rp_et      (rp_et[3]),
    .rho        (rho),
    .rgn_valid  (rgn_valid[3]),
    .rgn_sum    (rgn_sum[3]),
    .row_valid  (row_valid[3]),
    .row_sum    (row_sum[3]),
    .cl_valid   (cl_valid[3]),
    .cl_data    (cl_data[3]),
    .ex_w_in    (exchange_east_out[2]),
    .ex_e_in    (exchange_west_out[4]),
    .ex_w_out   (exchange_west_out[3]),
    .ex_e_out   (exchange_east_out[3]),
    .ring_din   (tile_ring[2]),
    .ring_dout  (tile_ring[3])
  );

  ctp_tile u_tile4 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ring_clk   (ring_clk),
    .ring_shift (shift),
    .cfg_apply  (tw_apply[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24:20]),
    .scan_out   (scan_out[24:20]),
    .tw_valid   (tw_valid[4]),
    .tw_first   (tw_first[4]),
    .tw_et      (tw_et[4]),
    .rp_valid   (rp_valid[4]),
    .rp_first   (rp_first[4]),
    .rp_et      (rp_et[4]),
    .rho        (rho),
    .rgn_valid  (rgn_valid[4]),
    .rgn_sum    (rgn_sum[4]),
    .row_valid  (row_valid[4]),
    .row_sum    (row_sum[4]),
    .cl_valid   (cl_valid[4]),
    .cl_data    (cl_data[4]),
    .ex_w_in    (exchange_east_out[3]),
    .ex_e_in    (exchange_west_out[5]),
    .ex_w_out   (exchange_west_out[4]),
    .ex_e_out   (exchange_east_out[4]),
    .ring_din   (tile_ring[3]),
    .ring_dout  (tile_ring[4])
  );

  ctp_tile u_tile5 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ring_clk   (ring_clk),
    .ring_shift (shift),
    .cfg_apply  (tw_apply[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:25]),
    .scan_out   (scan_out[29:25]),
    .tw_valid   (tw_valid[5]),
    .tw_first   (tw_first[5]),
    .tw_et      (tw_et[5]),
    .rp_valid   (rp_valid[5]),
    .rp_first   (rp_first[5]),
    .rp_et      (rp_et[5]),
    .rho        (rho),
    .rgn_valid  (rgn_valid[5]),
    .rgn_sum    (rgn_sum[5]),
    .row_valid  (row_valid[5]),
    .row_sum    (row_sum[5]),
    .cl_valid   (cl_valid[5]),
    .cl_data    (cl_data[5]),
    .ex_w_in    (exchange_east_out[4]),
    .ex_e_in    (exchange_west_out[6]),
    .ex_w_out   (exchange_west_out[5]),
    .ex_e_out   (exchange_east_out[5]),
    .ring_din   (tile_ring[4]),
    .ring_dout  (tile_ring[5])
  );

  ctp_tile u_tile6 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ring_clk   (ring_clk),
    .ring_shift (shift),
    .cfg_apply  (tw_apply[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[34:30]),
    .scan_out   (scan_out[34:30]),
    .tw_valid   (tw_valid[6]),
    .tw_first   (tw_first[6]),
    .tw_et      (tw_et[6]),
    .rp_valid   (rp_valid[6]),
    .rp_first   (rp_first[6]),
    .rp_et      (rp_et[6]),
    .rho        (rho),
    .rgn_valid  (rgn_valid[6]),
    .rgn_sum    (rgn_sum[6]),
    .row_valid  (row_valid[6]),
    .row_sum    (row_sum[6]),
    .cl_valid   (cl_valid[6]),
    .cl_data    (cl_data[6]),
    .ex_w_in    (exchange_east_out[5]),
    .ex_e_in    (exchange_west_out[7]),
    .ex_w_out   (exchange_west_out[6]),
    .ex_e_out   (exchange_east_out[6]),
    .ring_din   (tile_ring[5]),
    .ring_dout  (tile_ring[6])
  );

  ctp_tile u_tile7 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .ring_clk   (ring_clk),
    .ring_shift (shift),
    .cfg_apply  (tw_apply[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:35]),
    .scan_out   (scan_out[39:35]),
    .tw_valid   (tw_valid[7]),
    .tw_first   (tw_first[7]),
    .tw_et      (tw_et[7]),
    .rp_valid   (rp_valid[7]),
    .rp_first   (rp_first[7]),
    .rp_et      (rp_et[7]),
    .rho        (rho),
    .rgn_valid  (rgn_valid[7]),
    .rgn_sum    (rgn_sum[7]),
    .row_valid  (row_valid[7]),
    .row_sum    (row_sum[7]),
    .cl_valid   (cl_valid[7]),
    .cl_data    (cl_data[7]),
    .ex_w_in    (exchange_east_out[6]),
    .ex_e_in    (exchange_east),
    .ex_w_out   (exchange_west_out[7]),
    .ex_e_out   (),
    .ring_din   (tile_ring[6]),
    .ring_dout  (tile_ring[7])
  );
  // verilator lint_on PINCONNECTEMPTY

  // ---------------------------------------------------------------------------
  // Top's own scan chains
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_CHAINS-1:TOP_CHAIN] unused_scan_in;
  assign unused_scan_in = scan_in[SCAN_CHAINS-1:TOP_CHAIN];
  // verilator lint_on UNUSEDSIGNAL

endmodule
