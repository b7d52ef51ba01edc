# ==============================================================================
# scan_enable_tree.tcl : scan enable buffer tree by location
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]

set leaf_cell     BUFx4_ASAP7_75t_L
set branch_cell   BUFx8_ASAP7_75t_L
set leaf_fanout   24
set branch_fanout 8
set root_fanout   12

# ------------------------------------------------------------------------------
# Enable net
# ------------------------------------------------------------------------------

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan enable tree: the design has no connected port scan_en"
}

# Net behind the port buffer
set enable [$port getNet]
set port_loads [lmap iterm [$enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[regexp {^BUF} [[$port_buffer getMaster] getName]]} {
        set enable [[$port_buffer findITerm Y] getNet]
    }
}

# ------------------------------------------------------------------------------
# Earlier buffers
# ------------------------------------------------------------------------------

# Repair also puts clock inverters (CKINVDC) on the enable, so they are taken
# out with the buffers and inverter pairs.
proc scan_tree_sinks {net parity sinks_name cells_name} {
    upvar $sinks_name sinks $cells_name cells
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINVDC)} $master -> kind]} {
            lappend cells $inst
            set next [expr {$kind eq "BUF" ? $parity : 1 - $parity}]
            scan_tree_sinks [[$inst findITerm Y] getNet] $next sinks cells
        } elseif {$parity} {
            error "scan enable tree: [$inst getName] ($master) reads the inverted enable"
        } else {
            lappend sinks $iterm
        }
    }
}

set sinks {}
set cells {}
scan_tree_sinks $enable 0 sinks cells

foreach iterm $sinks {
    if {[$iterm getNet] ne $enable} {
        $iterm disconnect
        $iterm connect $enable
    }
}
foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

if {[llength $sinks] <= $root_fanout} {
    puts "scan enable tree: [llength $sinks] loads need no tree"
    return
}

# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

proc scan_tree_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split across the longer side
proc scan_tree_split {loads count} {
    if {$count <= 1} {
        return [list $loads]
    }
    set points [lmap iterm $loads { list $iterm {*}[scan_tree_centre $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]

    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set first_count [expr {$count / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
    concat [scan_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [scan_tree_split [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

set loads  $sinks
set level  0
set cell   $leaf_cell
set fanout $leaf_fanout
set counts {}

while {[llength $loads] > $root_fanout} {
    set master [$db findMaster $cell]
    set drivers {}
    set index 0
    set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
    foreach group [scan_tree_split $loads $count] {
        set name "scan_en_tree_${level}_${index}"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net

        set xs [lmap iterm $group { lindex [scan_tree_centre $iterm] 0 }]
        set ys [lmap iterm $group { lindex [scan_tree_centre $iterm] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
        # Detailed placement legalizes the buffers later.
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        lappend drivers [$buffer findITerm A]
        incr index
    }
    lappend counts $index
    set loads  $drivers
    set cell   $branch_cell
    set fanout $branch_fanout
    incr level
}

foreach iterm $loads {
    $iterm connect $enable
}

# Supply connections
global_connect

puts "scan enable tree: [llength $sinks] loads, buffers by level from the leaves [join $counts {, }], [llength $loads] at the root"
