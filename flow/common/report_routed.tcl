# ==============================================================================
# report_routed.tcl : timing and clock tree of a routed layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

foreach file $::env(REPORT_LIBERTY) {
    read_liberty $file
}
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl

# Routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

puts "== summary"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

puts "== worst endpoints"
report_checks -path_delay max -group_path_count 20 -format end -digits 1

puts "== worst paths"
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1

puts "== worst hold paths"
report_checks -path_delay min -group_path_count 3 -digits 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

puts "== clock latency"
report_clock_latency -digits 1

puts "== clock skew"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

puts "== limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
