# ==============================================================================
# views.tcl : block abstract and one corner's timing view
# ==============================================================================

# Only one corner is loaded, because with several every view takes the slow
# clock-to-output.

foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
}
read_db $::env(VIEW_ODB)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model is written without port drivers, which would otherwise count in
# every arc, so set_driving_cell does nothing while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# Ports held constant in the mode are released, so that one model covers
# every value, scan shift included.
foreach port $::env(VIEW_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The model is written on sign-off's extraction, handed off beside it. An
# extraction here reads the long port nets up to 38 ps slower, so a model
# written on it would disagree with the handed-off SPEF by as much.
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set cell   [[ord::get_db_block] getName]
set corner [string tolower $::env(VIEW_CORNER)]

write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(VIEW_LIB)

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
