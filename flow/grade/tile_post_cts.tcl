# ==============================================================================
# tile_post_cts.tcl : grade tile repair on the built tree
# ==============================================================================

# The port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Scan flops may take a lower threshold voltage of the same footprint. The
# chains' last flops drive the scan outputs, whose budget leaves the tile
# 145 ps.
# Setup repair stops at the area cap, while hold repair takes what it needs.
unset_dont_use $::env(GRADE_FLOP_FLAVOURS)
if {[catch {repair_timing_helper -setup -max_utilization $::env(GRADE_MAX_UTILIZATION)} message]} {
    puts "grade tile: setup repair stopped at the area cap: $message"
}
repair_timing_helper -hold
detailed_placement
