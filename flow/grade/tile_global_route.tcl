# ==============================================================================
# tile_global_route.tcl : grade tile repair on the global routes
# ==============================================================================

unset_dont_use $::env(GRADE_FLOP_FLAVOURS)
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
if {[catch {repair_timing_helper -setup -max_utilization $::env(GRADE_MAX_UTILIZATION)} message]} {
    puts "grade tile: setup repair stopped at the area cap: $message"
}
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
