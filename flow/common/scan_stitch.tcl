# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]

set chain_limit  1000
set port_buffer  BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Net queries
# ------------------------------------------------------------------------------

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock port of a flop
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Remove the RTL's scan_out ties
proc scan_remove_constant {net} {
    if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} {
        return
    }
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            error "scan stitch: a scan_out bit was driven by $master [$inst getName]"
        }
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} {
            scan_remove_constant $upstream
        }
    }
    odb::dbNet_destroy $net
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# U-shaped chain order
proc scan_order_u {flops} {
    set ranked [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[scan_centre $inst] }]]
    set half [expr {[llength $ranked] / 2}]
    set west [lsort -integer -index 2 [lrange $ranked 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $ranked $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# ------------------------------------------------------------------------------
# Free chain ports
# ------------------------------------------------------------------------------

# A free bit reads nothing yet. Bits that carry a hardened block's chain are
# left alone.
set free_bits {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [scan_loads $net]]} {
        lappend free_bits $bit
    }
}
set free_bits [lsort -integer $free_bits]
if {[llength $free_bits] < 2} {
    error "scan stitch: [llength $free_bits] free scan_in bits; one for ring_clk and at least one for clk are needed"
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        continue
    }
    switch -- [scan_clock_root $inst] {
        ring_clk { lappend ring_flops $inst }
        clk      { lappend core_flops $inst }
        default  { error "scan stitch: [$inst getName] is clocked by neither clk nor ring_clk" }
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# One ring chain, clk columns
set chains [list [scan_order_u $ring_flops]]
set columns [expr {[llength $free_bits] - 1}]
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[scan_centre $inst] }]] { lindex $entry 0 }]
set total [llength $by_x]
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $total / $columns}]
    set last  [expr {($column + 1) * $total / $columns - 1}]
    lappend chains [scan_order_u [lrange $by_x $first $last]]
}

foreach flops $chains {
    if {[llength $flops] > $chain_limit} {
        error "scan stitch: a chain of [llength $flops] flops exceeds $chain_limit"
    }
    if {![llength $flops]} {
        error "scan stitch: a chain has no flops"
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Scan port buffer beside pin
proc scan_port_buffer {cell port from to} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach bit $free_bits flops $chains {
    set in_port  [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$out_port eq "NULL"} {
        error "scan stitch: scan_in\[$bit\] has no scan_out\[$bit\]"
    }

    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_${bit}_port"]
        $in_port connect $port_net
    }
    set net [odb::dbNet_create $block "scan_in_${bit}_chain"]
    scan_port_buffer $port_buffer $in_port $port_net $net

    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [scan_output_net $inst]
    }

    set constant [$out_port getNet]
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
    $out_port connect $port_net
    scan_port_buffer $port_buffer $out_port $net $port_net
    if {$constant ne "NULL"} {
        scan_remove_constant $constant
    }

    puts $record "chain $bit [scan_clock_root [lindex $flops 0]] [llength $flops]"
    foreach inst $flops {
        puts $record "  [$inst getName]"
    }
}
close $record

# Supply connections
global_connect

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open [$inst getName]
    }
}
if {[llength $open]} {
    error "scan stitch: [llength $open] flops are in no chain, such as [lindex $open 0]"
}

puts "scan stitch: [llength $chains] chains of [join [lmap flops $chains { llength $flops }] {, }] flops"
