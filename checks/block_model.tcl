# ==============================================================================
# block_model.tcl : block timed as its own timing model
# ==============================================================================

set out $::env(MODEL_OUT)

foreach file [concat $::env(MODEL_LIBERTY) $::env(MODEL_VIEW)] {
    read_liberty $file
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

# A wrapper holds the model with ports of the same names, so that the
# block's constraints read unchanged.
set netlist [open $::env(MODEL_NETLIST)]
set cell ""
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
    if {$cell eq ""} {
        regexp {^\s*module\s+(\w+)} $line -> cell
    } elseif {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    } elseif {[llength $names] && [string trim $line] ne ""} {
        break
    }
}
close $netlist
if {![llength $names]} {
    error "block model: no port declarations in $::env(MODEL_NETLIST)"
}

set wrapper [open $out.wrapper.v w]
puts $wrapper "module ${cell}_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  $cell u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $out.wrapper.v
link_design ${cell}_wrapper

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model's arcs carry the block's clock tree, so the budgets count from
# the clock source, as on the routed block.
set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Block ports
# ------------------------------------------------------------------------------

set ports [open $out.block.tsv w]
foreach port [get_ports *] {
    puts $ports [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $ports

report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out.paths.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $out.paths.rpt

puts "block model: [file tail $out] written"
