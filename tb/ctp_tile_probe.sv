// =============================================================================
// ctp_tile_probe.sv : port sampler of every tile instance
// =============================================================================

module ctp_tile_probe (
  input wire       clk,
  input wire       rst_n,
  input wire       ring_clk,
  input wire       ring_shift,
  input wire       cfg_apply,
  input wire       tw_valid,
  input wire       tw_first,
  input wire       rp_valid,
  input wire       rp_first,
  input wire [8:0] rho,
  input wire       row_valid,
  input wire       rgn_valid,
  input wire       cl_valid,
  input wire [7:0] ring_din,
  input wire [7:0] ring_dout
);

  int tile;

  initial begin
    tile = ctp_probe_pkg::tile_register($sformatf("%m"));
  end

  // Port values at clk edge
  always @(posedge clk) begin
    if (tile >= 0) begin
      ctp_probe_pkg::core_sample[tile] = '{rst_n, cfg_apply, tw_valid, tw_first, rp_valid, rp_first,
                                           rho, row_valid, rgn_valid, cl_valid};
    end
  end

  always @(posedge ring_clk) begin
    if (tile >= 0) begin
      ctp_probe_pkg::ring_sample[tile] = '{ring_shift, ring_din, ring_dout};
    end
  end

endmodule

// Every tile instance
bind ctp_tile ctp_tile_probe u_port_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .ring_clk   (ring_clk),
  .ring_shift (ring_shift),
  .cfg_apply  (cfg_apply),
  .tw_valid   (tw_valid),
  .tw_first   (tw_first),
  .rp_valid   (rp_valid),
  .rp_first   (rp_first),
  .rho        (rho),
  .row_valid  (row_valid),
  .rgn_valid  (rgn_valid),
  .cl_valid   (cl_valid),
  .ring_din   (ring_din),
  .ring_dout  (ring_dout)
);
