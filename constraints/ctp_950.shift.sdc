# ==============================================================================
# ctp_950.shift.sdc : 950 ps grade block constraints, scan shift mode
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
# clk: chains and the functional ports
# ------------------------------------------------------------------------------

set core_inputs  [get_ports [concat {in_valid in_first in_tower[*] in_halo[*]} $core_scan_in]]
set core_outputs [get_ports [concat {res_valid res_first res_data[*]} $core_scan_out]]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs

# ------------------------------------------------------------------------------
# ring_clk: ring chains and the ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports [concat {ring_shift ring_update ring_din[*]} $ring_scan_in]]
set ring_outputs [get_ports [concat {ring_dout[*] ring_done} $ring_scan_out]]

set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min    0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min    0 $ring_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The clocks stay asynchronous in shift, so the crossings keep their 5 ns
# bound of functional mode in both directions.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets are asynchronous at the pins and clear their synchronizers at
# once. The 5 ns bound on every path from them replaces a budget, so their
# input delays are 0.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
