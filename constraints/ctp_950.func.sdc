# ==============================================================================
# ctp_950.func.sdc : 950 ps grade block constraints, functional mode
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

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan ports by clock
set ring_scan_bits {0 5 10 15 20 25 30 35 40}
set ring_scan_in  {}
set ring_scan_out {}
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 48} {incr bit} {
    if {$bit in $ring_scan_bits} {
        lappend ring_scan_in  "scan_in\[$bit\]"
        lappend ring_scan_out "scan_out\[$bit\]"
    } else {
        lappend core_scan_in  "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}

# ------------------------------------------------------------------------------
# clk: tower words and results
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 400 [get_ports {in_valid in_first in_tower[*] in_halo[*]}]
set_input_delay  {*}$core -min   0 [get_ports {in_valid in_first in_tower[*] in_halo[*]}]

# Result words toward the serializers
set_output_delay {*}$core -max 450 [get_ports {res_valid res_first res_data[*]}]
set_output_delay {*}$core -min   0 [get_ports {res_valid res_first res_data[*]}]

# ------------------------------------------------------------------------------
# clk: reset and scan
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 400 [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core -min   0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min   0 [get_ports $core_scan_out]

# scan_en also enables the ring chains, so it is timed to both clocks.
set_input_delay  {*}$ring -max 400 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring -min   0 -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# ring_clk: configuration ring
# ------------------------------------------------------------------------------

set_input_delay  {*}$ring -max 10000 [get_ports {ring_shift ring_update ring_din[*]}]
set_input_delay  {*}$ring -min     0 [get_ports {ring_shift ring_update ring_din[*]}]
set_output_delay {*}$ring -max 10000 [get_ports {ring_dout[*] ring_done}]
set_output_delay {*}$ring -min     0 [get_ports {ring_dout[*] ring_done}]

set_input_delay  {*}$ring -max 400 [get_ports $ring_scan_in]
set_input_delay  {*}$ring -min   0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 450 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min   0 [get_ports $ring_scan_out]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Ring bytes are copied into the tables and coefficients only while the
# handshake holds every shift off, and the update request enters a
# synchronizer, so these paths are bounded at 5 ns.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The core's busy and complete flags enter a ring_clk synchronizer, and
# scan_en as timed to clk reaches the ring flops, so these paths are bounded
# at 5 ns.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets are asynchronous at the pins and clear their synchronizers at
# once. The 5 ns bound on every path from them replaces a budget, so their
# input delays are 0.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
