# =============================================================================
# global_route.tcl : timing repair on the global routes
# =============================================================================

# The flow's repair at this step is skipped, because its design repair also
# buffered every net into or over the tiles against switching neighbours.
# That was 22,659 buffers on the first routes, and global routing then
# overflowed. Setup and hold are repaired here instead.

# Hold padding takes the library's delay cells as well as buffers. A delay
# cell gives about 2.7 times a BUFx2's delay for 1.4 times its area.
unset_dont_use {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

repair_timing_helper
detailed_placement

# The hold buffers go where the routes are densest, so all nets are routed
# again and the few paths that the new routes slow down are repaired on them.
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
