# =============================================================================
# hold_slack.tcl : extracted endpoint slack of the routed top, one corner
# =============================================================================

foreach file $::env(ECO_LIBERTY) {
  read_liberty $file
}
read_db $::env(ECO_ODB)

# Parasitics as the flow's final report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

set table [open $::env(ECO_HOLD) w]
puts $table [join {pin hold_ps} "\t"]
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_LIMIT)] {
  puts $table [join [list [get_full_name [get_property $path endpoint]] \
    [format %.2f [get_property $path slack]]] "\t"]
}
close $table

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

set table [open $::env(ECO_SETUP) w]
puts $table [join {pin setup_ps} "\t"]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1000] {
  puts $table [join [list [get_full_name [get_property $path endpoint]] \
    [format %.2f [get_property $path slack]]] "\t"]
}
close $table

puts "hold slack: [file tail $::env(ECO_HOLD)] and [file tail $::env(ECO_SETUP)] written"
