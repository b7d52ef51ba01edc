# ==============================================================================
# scan_swap.tcl : every flop replaced by its scan twin
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan swap: the design has no port scan_en"
}
set enable [$enable_port getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# ASAP7 has no scan insertion, so each DFFHQNx<n> becomes SDFHx<n> of the
# same flavour and name. SI stays open until the chains are stitched after
# global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin SDFHx${drive}_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]

    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Flops with an asynchronous clear have no scan twin and stay outside the
# chains. A flop of any other kind would leave a hole in them.
set plain {}
set cleared {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        lappend cleared [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan swap: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

puts "scan swap: $swapped flops replaced by their scan twins, [llength $cleared] with an asynchronous clear left out"
foreach name $cleared {
    puts "  left out: $name"
}
