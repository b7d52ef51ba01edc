# ==============================================================================
# views.tcl : block abstract and one corner's timing view
# ==============================================================================

# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The routed level is timed on the sign-off's parasitics and
# its built clock tree, with its macros by their own views.

foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
}
read_db $::env(VIEW_ODB)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model is written without port drivers, which would else count in every
# arc of it, so set_driving_cell does nothing while the SDC is read
set ::clock_tree_built 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# Ports held constant in the mode are released, so that the one model covers
# every value, scan shift included
foreach port $::env(VIEW_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The sign-off's extraction, handed off beside the model. An extraction in
# this session reads the block's long port nets up to 38 ps slower, so a
# model written on it disagrees with the handed-off SPEF by as much.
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
