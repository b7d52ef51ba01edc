# ==============================================================================
# hold_padding.tcl : hold paths of the block's tower inputs
# ==============================================================================

# With PADDING_DATABASE the block is timed as sign-off times it: its
# database, its extraction and one corner. With PADDING_STAGE a saved layout
# stage is timed on its global routes at both corners, as the layout's hold
# repair saw it.

set out $::env(PADDING_OUT)

# ------------------------------------------------------------------------------
# Hold buffers of a saved stage
# ------------------------------------------------------------------------------

if {[info exists ::env(PADDING_BUFFERS)]} {
    read_db $::env(PADDING_BUFFERS)
    set handle [open $out w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
            incr count
        }
    }
    close $handle
    puts "hold padding: $count hold buffers written to [file tail $out]"
    exit
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists ::env(PADDING_STAGE)]} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file $::env(PADDING_LIBERTY_[string toupper $corner]) {
            read_liberty -corner $corner $file
        }
    }
    read_db $::env(PADDING_STAGE)
    source flow/ctp/wire_rc.tcl

    # A hook can have the estimate take the extraction rules instead.
    if {[info exists ::env(PADDING_ESTIMATE_HOOK)]} {
        source $::env(PADDING_ESTIMATE_HOOK)
    }
} else {
    foreach file $::env(PADDING_LIBERTY) {
        read_liberty $file
    }
    read_db $::env(PADDING_DATABASE)
    read_spef $::env(PADDING_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(PADDING_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PADDING_STAGE)]} {
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Tile columns
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set columns {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tile([0-7])$} [$inst getName] -> index]} {
        set box [$inst getBBox]
        lappend columns [list $index [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}

# Tile column and strip of a cell, or the SRAM column at either end
proc place_of {name} {
    global block columns micron
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "hold padding: no instance $name in the database"
    }
    lassign [$inst getLocation] x y
    set strip -
    set column -
    foreach entry $columns {
        lassign $entry index left right bottom top
        if {$x >= $left && $x < $right} {
            set column tile$index
        }
        set strip [expr {$y < $bottom ? "south" : ($y >= $top ? "north" : "row")}]
    }
    if {$column eq "-"} {
        set first [lindex [lsort -integer -index 1 $columns] 0]
        set column [expr {$x < [lindex $first 1] ? "west" : "east"}]
    }
    list $column $strip [format %.1f [expr {$x / $micron}]] [format %.1f [expr {$y / $micron}]]
}

# ------------------------------------------------------------------------------
# Hold paths from the tower inputs
# ------------------------------------------------------------------------------

set ports [get_ports {in_valid in_first in_tower[*] in_halo[*]}]
set corner_option {}
if {[info exists ::env(PADDING_STAGE)]} {
    set corner_option [list -corner $::env(PADDING_CORNER)]
}

# The paths are read out before any pin's arrival is asked for, because the
# timer can drop its path objects once it searches again.
set records {}
foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  {*}$corner_option] {
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set padding 0.0
    set buffers {}
    set cells {}
    set delays {}
    set previous ""
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[^/]*)/Y$} $pin -> buffer] && $previous ne ""} {
            set padding [expr {$padding + $arrival - $previous}]
            lappend delays [format %.2f [expr {$arrival - $previous}]]
            lappend buffers $buffer
        }
        set previous $arrival
    }
    set last [lindex $points end]
    lappend records [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [get_property $path slack] $padding $buffers $delays $launch \
        [expr {[get_property $last arrival] - [get_property $path slack]}] \
        [expr {[get_property $last arrival] - $launch - $padding}] [get_full_name [get_property $path endpoint_clock_pin]]]
}

set table [open $out w]
puts $table [join {endpoint start slack_ps padding_ps buffers cells delays_ps launch_ps capture_ps required_ps data_ps
    column strip x_um y_um} "\t"]
foreach record $records {
    lassign $record end start slack padding buffers delays launch required data clock_pin
    set cells [lmap buffer $buffers {get_property [get_cells $buffer] ref_name}]

    # A pin's arrival property is the worst over the corners loaded, so with
    # both corners the capture clock is read from the corner's own report.
    if {$corner_option eq ""} {
        set capture [format %.2f [get_property [get_pins $clock_pin] arrival_max_rise]]
    } else {
        with_output_to_variable text {report_arrival -scene $::env(PADDING_CORNER) -digits 3 [get_pins $clock_pin]}
        if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            error "hold padding: no rising clk arrival at $clock_pin in $text"
        }
        set capture [format %.2f $late]
    }
    puts $table [join [concat [list $end $start [format %.2f $slack] [format %.2f $padding] \
        [expr {[llength $buffers] ? [join $buffers ,] : "-"}] [expr {[llength $cells] ? [join $cells ,] : "-"}] \
        [expr {[llength $delays] ? [join $delays ,] : "-"}] \
        [format %.2f $launch] $capture [format %.2f $required] [format %.2f $data]] \
        [place_of [get_full_name [get_cells -of_objects [get_pins $end]]]]] "\t"]
}
close $table
puts "hold padding: [llength $records] endpoints written to [file tail $out]"

# One path in full, to read by hand
if {[info exists ::env(PADDING_REPORT)]} {
    report_checks -to [get_pins $::env(PADDING_REPORT)] -path_delay min {*}$corner_option \
        -format full_clock_expanded -fields {slew cap} -digits 1 > [file rootname $out].rpt
}
