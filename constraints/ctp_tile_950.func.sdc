# ==============================================================================
# ctp_tile_950.func.sdc : 950 ps grade tile constraints, functional mode
# ==============================================================================

# Units in ps and fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period   950 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Scan enable held low
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The timing views are written without drivers, which would otherwise count
# in every arc of the model.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# clk: words from the south strip
# ------------------------------------------------------------------------------

# Each clk budget is the top's part of the port's transfer in release 1.5's
# routed block, rounded up to 5 ps, and the tile keeps the rest of 920 ps.

# Live word and table load come from feeder registers under the tile.
set_input_delay {*}$core -max 180 [get_ports {tw_valid tw_et[*]}]
set_input_delay {*}$core -max 155 [get_ports tw_first]
set_input_delay {*}$core -max 160 [get_ports cfg_apply]
set_input_delay {*}$core -min   0 [get_ports {tw_valid tw_first tw_et[*] cfg_apply}]

# The replay word comes from its stage register, at most two tiles away.
set_input_delay {*}$core -max 160 [get_ports {rp_valid rp_first}]
set_input_delay {*}$core -max 405 [get_ports {rp_et[*]}]
set_input_delay {*}$core -min   0 [get_ports {rp_valid rp_first rp_et[*]}]

# Reset from a top register
set_input_delay {*}$core -max 350 [get_ports rst_n]
set_input_delay {*}$core -min   0 [get_ports rst_n]

# ------------------------------------------------------------------------------
# clk: median, sums and merge in the north strip
# ------------------------------------------------------------------------------

# Rho comes from the median register at the middle of the row.
set_input_delay {*}$core -max 575 [get_ports {rho[*]}]
set_input_delay {*}$core -min   0 [get_ports {rho[*]}]

# Region sums, row sums and clusters go to registers at the middle of the
# row. The valid bits pass through the merge's and sums' enables first.
set_output_delay {*}$core -max 635 [get_ports rgn_valid]
set_output_delay {*}$core -max 425 [get_ports {rgn_sum[*]}]
set_output_delay {*}$core -max 365 [get_ports row_valid]
set_output_delay {*}$core -max 260 [get_ports {row_sum[*]}]
set_output_delay {*}$core -max 710 [get_ports cl_valid]
set_output_delay {*}$core -max 370 [get_ports {cl_data[*]}]
set_output_delay {*}$core -min   0 [get_ports {rgn_valid rgn_sum[*] row_valid row_sum[*] cl_valid cl_data[*]}]

# ------------------------------------------------------------------------------
# clk: exchange with the neighbour tiles
# ------------------------------------------------------------------------------

# Register to register across the channel, each tile keeping 455 ps.
set_input_delay  {*}$core -max 465 [get_ports {ex_w_in[*] ex_e_in[*]}]
set_input_delay  {*}$core -min   0 [get_ports {ex_w_in[*] ex_e_in[*]}]
set_output_delay {*}$core -max 465 [get_ports {ex_w_out[*] ex_e_out[*]}]
set_output_delay {*}$core -min   0 [get_ports {ex_w_out[*] ex_e_out[*]}]

# ------------------------------------------------------------------------------
# clk: scan
# ------------------------------------------------------------------------------

# scan_en is held in functional mode, so it keeps release 1.5's budget.
set_input_delay  {*}$core -max 400 [get_ports scan_en]
set_input_delay  {*}$core -max 650 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$core -min   0 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]

# scan_en also enables the ring chain, so it is timed to both clocks.
set_input_delay  {*}$ring -max 400 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring -min   0 -add_delay [get_ports scan_en]

# The chains' last flops sit beside the scan outputs, which feed the block's
# scan pins on the west edge.
set_output_delay {*}$core -max 775 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# ------------------------------------------------------------------------------
# ring_clk: configuration ring
# ------------------------------------------------------------------------------

# Ring bytes and shift
set_input_delay  {*}$ring -max 10000 [get_ports {ring_din[*] ring_shift scan_in[0]}]
set_input_delay  {*}$ring -min     0 [get_ports {ring_din[*] ring_shift scan_in[0]}]
set_output_delay {*}$ring -max 10000 [get_ports {ring_dout[*] scan_out[0]}]
set_output_delay {*}$ring -min     0 [get_ports {ring_dout[*] scan_out[0]}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The tables copy the ring bytes at cfg_apply while the handshake holds every
# shift off, so the bytes are still and the copy is bounded at 5 ns.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
