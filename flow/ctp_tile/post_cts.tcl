# ==============================================================================
# post_cts.tcl : constraints on the built tree, then repair
# ==============================================================================

# The port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again before repair.

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
