# ==============================================================================
# ctp_tile_950.flow.sdc : 950 ps grade tile constraints of the layout flow
# ==============================================================================

# Units in ps and fF

# The layout times the functional constraints with scan_en free, so that the
# shift paths into each scan input get hold repair too. The timing views are
# written from this file and cover either value.
source constraints/ctp_tile_950.func.sdc

unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en as timed to clk also reaches the ring flops. That copy is bounded
# at 5 ns, while its ring_clk timing keeps the hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
