# ==============================================================================
# endpoint_slack.tcl : hold slack of every endpoint, estimated or extracted
# ==============================================================================

# With SLACK_ODB the saved database is timed on its global routes, as the
# layout flow sees it. With SLACK_NETLIST and SLACK_SPEF it is timed on an
# extraction.

foreach file [concat $::env(SLACK_LIBERTY) $::env(SLACK_VIEW)] {
    read_liberty $file
}
if {[info exists ::env(SLACK_ODB)] && $::env(SLACK_ODB) ne ""} {
    read_db $::env(SLACK_ODB)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    source flow/ctp/wire_rc.tcl
} else {
    read_verilog $::env(SLACK_NETLIST)
    link_design ctp
    read_spef $::env(SLACK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SLACK_ODB)] && $::env(SLACK_ODB) ne ""} {
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set table [open $::env(SLACK_OUT) w]
puts $table [join {endpoint start slack_ps} "\t"]
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 200] {
    puts $table [join [list [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [format %.2f [get_property $path slack]]] "\t"]
}
close $table
puts "endpoint slack: [file tail $::env(SLACK_OUT)] written"
