# ==============================================================================
# ctp_tile.func.sdc : tile constraints, functional mode
# ==============================================================================

# Units in ps and fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period   998 [get_ports clk]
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

# Live word and table load come from feeder registers under the tile.
set_input_delay {*}$core -max 300 [get_ports {tw_valid tw_first tw_et[*] cfg_apply}]
set_input_delay {*}$core -min   0 [get_ports {tw_valid tw_first tw_et[*] cfg_apply}]

# The replay word comes from its stage register, at most two tiles away.
set_input_delay {*}$core -max 400 [get_ports {rp_valid rp_first rp_et[*]}]
set_input_delay {*}$core -min   0 [get_ports {rp_valid rp_first rp_et[*]}]

# Reset from a top register
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min   0 [get_ports rst_n]

# ------------------------------------------------------------------------------
# clk: median, sums and merge in the north strip
# ------------------------------------------------------------------------------

# Rho comes from the median register at the middle of the row.
set_input_delay {*}$core -max 550 [get_ports {rho[*]}]
set_input_delay {*}$core -min   0 [get_ports {rho[*]}]

# Region sums, row sums and clusters go to registers at the middle of the row.
set_output_delay {*}$core -max 550 [get_ports {rgn_valid rgn_sum[*] row_valid row_sum[*] cl_valid cl_data[*]}]
set_output_delay {*}$core -min   0 [get_ports {rgn_valid rgn_sum[*] row_valid row_sum[*] cl_valid cl_data[*]}]

# ------------------------------------------------------------------------------
# clk: exchange with the neighbour tiles
# ------------------------------------------------------------------------------

# Register to register across the channel, each tile keeping 368 ps.
set_input_delay  {*}$core -max 600 [get_ports {ex_w_in[*] ex_e_in[*]}]
set_input_delay  {*}$core -min   0 [get_ports {ex_w_in[*] ex_e_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {ex_w_out[*] ex_e_out[*]}]
set_output_delay {*}$core -min   0 [get_ports {ex_w_out[*] ex_e_out[*]}]

# ------------------------------------------------------------------------------
# clk: scan
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 400 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$core -min   0 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]

# scan_en also enables the ring chain, so it is timed to both clocks.
set_input_delay  {*}$ring -max 400 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring -min   0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max 450 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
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
