# ==============================================================================
# ctp_tile_950.shift.sdc : 950 ps grade tile constraints, scan shift mode
# ==============================================================================

# Units in ps and fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Shift clocks at 100 MHz
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Scan enable held high
set_case_analysis 1 [get_ports scan_en]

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
# clk: chains 1 to 4 and the functional ports
# ------------------------------------------------------------------------------

set core_inputs [get_ports {tw_* rp_* cfg_apply rst_n rho[*] ex_w_in[*] ex_e_in[*] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {rgn_* row_* cl_* ex_w_out[*] ex_e_out[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs

# ------------------------------------------------------------------------------
# ring_clk: chain 0 and the ring
# ------------------------------------------------------------------------------

set_input_delay  {*}$ring -max 4000 [get_ports {ring_din[*] ring_shift scan_in[0]}]
set_input_delay  {*}$ring -min    0 [get_ports {ring_din[*] ring_shift scan_in[0]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_dout[*] scan_out[0]}]
set_output_delay {*}$ring -min    0 [get_ports {ring_dout[*] scan_out[0]}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The clocks stay asynchronous in shift and the ring to table copy paths
# remain, so they keep the 5 ns bound of functional mode.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
