# ==============================================================================
# start_db.tcl : released block as the frozen check's start database
# ==============================================================================

# The layout tool's own databases have a newer schema than the sign-off's
# OpenROAD reads, so the start is written by OpenROAD from the released DEF.
foreach lef $::env(START_LEFS) {
    read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_ODB)
