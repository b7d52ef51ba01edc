# ==============================================================================
# report_timing.tcl : slow-corner timing of a saved layout
# ==============================================================================

foreach file $::env(REPORT_LIBERTY) {
    read_liberty $file
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

puts "== summary"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wns -digits 1

puts "== worst endpoints"
report_checks -path_delay max -group_path_count 30 -format end -digits 1

puts "== worst paths"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1

puts "== worst hold paths"
report_checks -path_delay min -group_path_count 3 -digits 1

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

puts "== limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# ------------------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0]
set area 0.0
set block [ord::get_db_block]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
puts "== cells"
puts [format "cells %d, area %.1f um2" $cells $area]
dict for {flavour count} $counts {
    puts [format "%-4s %6d %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
