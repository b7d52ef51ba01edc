# ==============================================================================
# constraints.tcl : one mode's constraints as read on the routed level
# ==============================================================================

# The SDC finds the register at the mean clock arrival on the built tree, so
# the written file names that register in each budget and stands alone.

foreach file $::env(SDC_LIBERTY) {
    read_liberty $file
}
read_db $::env(SDC_ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

write_sdc $::env(SDC_OUT)
