# ==============================================================================
# gate_slack.tcl : slack of the flagged-crossing gate's paths
# ==============================================================================

foreach file $::env(SLACK_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(SLACK_NETLIST)
link_design ctp
read_spef $::env(SLACK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Setup at a slow corner and hold at a fast one, as sign-off times them
set delay [expr { $::env(SLACK_CHECK) eq "setup" ? "max" : "min" }]
set load  [get_pins $::env(SLACK_LOAD)]

proc worst { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set out [open $::env(SLACK_OUT) w]
puts $out "path\t$::env(SLACK_CHECK)_ps"
puts $out "valid\t[worst -path_delay $delay -to $load]"
puts $out "flag\t[worst -path_delay $delay -from [get_pins $::env(SLACK_FLAG)] -to $load]"
close $out

report_checks -path_delay $delay -to $load -fields {cap slew} -digits 1
report_checks -path_delay $delay -from [get_pins $::env(SLACK_FLAG)] -to $load -fields {cap slew} -digits 1
