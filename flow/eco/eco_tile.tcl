# ==============================================================================
# eco_tile.tcl : logic patch of the routed tile
# ==============================================================================

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db]

set changed_nets {}
set new_cells    {}
set removed      {}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

proc net_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name not found"
    }
    return $net
}

proc inst_of {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name not found"
    }
    return $inst
}

# Fillers under a new cell: the nearest run of spacer cells in a row, wide
# enough for it, within three rows of the cell that it drives. Logic cells
# never move.
proc filler_run {block x y width} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box yMin] - $y) > 3 * $row_height} {
            continue
        }
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set best {}
    set best_distance 1e12
    dict for {row_y fillers} $by_row {
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $fillers $first] start end inst
            set run [list $inst]
            set last $first
            while {$end - $start < $width && $last + 1 < $count} {
                set next [lindex $fillers [expr {$last + 1}]]
                if {[lindex $next 0] != $end} {
                    break
                }
                set end [lindex $next 1]
                lappend run [lindex $next 2]
                incr last
            }
            if {$end - $start < $width} {
                continue
            }
            set distance [expr {abs($start - $x) + abs($row_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $start $row_y $run]
            }
        }
    }
    if {$best eq {}} {
        error "eco: no filler run of width $width near ($x, $y)"
    }
    return $best
}

# Incremental global routing keeps the routes of untouched nets.
global_route -start_incremental

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set words [split [regsub -all {\s+} [string trim $line] " "] " "]
    switch -- [lindex $words 0] {
        add {
            lassign $words - name cell_name out_name pin_a net_a pin_b net_b - near
            set master [$tech findMaster $cell_name]
            if {$master eq "NULL"} {
                error "eco: cell $cell_name not found"
            }
            set inst [odb::dbInst_create $block $master $name]
            set out  [odb::dbNet_create $block $out_name]
            [$inst findITerm Y] connect $out
            [$inst findITerm $pin_a] connect [net_of $block $net_a]
            [$inst findITerm $pin_b] connect [net_of $block $net_b]
            lappend changed_nets $out_name $net_a $net_b

            # Placed on the fillers nearest to the gate that it drives
            set anchor [[inst_of $block $near] getBBox]
            lassign [filler_run $block [$anchor xMin] [$anchor yMin] [$master getWidth]] x y run
            set orient [[lindex $run 0] getOrient]
            foreach filler $run {
                lappend removed [$filler getName]
                odb::dbInst_destroy $filler
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend new_cells $name
            puts "eco: $name ($cell_name) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
        }
        connect {
            lassign $words - inst_name pin_name net_name
            set iterm [[inst_of $block $inst_name] findITerm $pin_name]
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                lappend changed_nets [$old_net getName]
            }
            $iterm disconnect
            $iterm connect [net_of $block $net_name]
            lappend changed_nets $net_name
        }
        default {
            error "eco: unknown edit $line"
        }
    }
}
close $edits

global_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again.
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    set net [net_of $block $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] fillers removed, [llength $changed_nets] nets rerouted"

global_route -end_incremental

set_thread_count $::env(ECO_THREADS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# Antenna repair on the rerouted nets
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
    incr antenna_rounds
}

# ------------------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

set summary [open $::env(ECO_REPORTS)/eco_summary.txt w]
puts $summary "cells_added     [join $new_cells { }]"
puts $summary "fillers_removed [join $removed { }]"
puts $summary "nets_rerouted   [join $changed_nets { }]"
close $summary

write_db $::env(ECO_OUT_ODB)
