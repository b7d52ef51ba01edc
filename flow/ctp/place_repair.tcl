# =============================================================================
# place_repair.tcl : setup repair of the placed top
# =============================================================================

# The top's paths cross the tile row and their wire delay shows only once
# the cells are placed, so setup is repaired here, before the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose
estimate_parasitics -placement
