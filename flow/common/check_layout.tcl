# ==============================================================================
# check_layout.tcl : constraints, supplies and macros of a placed level
# ==============================================================================

set faults {}

foreach file $::env(CHECK_LIBERTY) {
    read_liberty $file
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The queries are wrapped so that one that matches nothing fails, unless it
# says -quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query check_plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [check_plain_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}

foreach sdc $::env(CHECK_SDC) {
    if {[catch {read_sdc $sdc} message]} {
        lappend faults "$sdc: $message"
    }
}

# Unconstrained endpoints and registers
set report build/check_setup.[pid].txt
check_setup -verbose > $report
set channel [open $report]
set setup [string trim [read $channel]]
close $channel
file delete $report

# CHECK_HELD_PINS names hardened-block pins that the modes hold constant on
# purpose. A warning that lists only such pins is a note, not a fault.
set held_notes {}
if {[info exists ::env(CHECK_HELD_PINS)] && $::env(CHECK_HELD_PINS) ne ""} {
    set kept {}
    foreach line [split $setup "\n"] {
        set held 0
        if {[regexp {^\[WARNING [^]]+\] [^:]+: (.+?)\.?$} $line -> listed]} {
            set held 1
            foreach pin [split $listed ","] {
                set matched 0
                foreach pattern $::env(CHECK_HELD_PINS) {
                    if {[string match $pattern [string trim $pin]]} {
                        set matched 1
                    }
                }
                if {!$matched} {
                    set held 0
                }
            }
        }
        if {$held} {
            lappend held_notes $line
        } else {
            lappend kept $line
        }
    }
    set setup [string trim [join $kept "\n"]]
}
foreach line $held_notes {
    puts "note: held on purpose: $line"
}

if {$setup ne ""} {
    lappend faults "check_setup:\n$setup"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend faults "$open_supplies supply pins are unconnected in all"
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend faults "supply net [$net getName]: $message"
        }
    }
}

# ------------------------------------------------------------------------------
# Macros and cells
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "macro [$inst getName] is not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

if {[catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $faults]} {
    puts "LAYOUT CHECK FAIL"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "LAYOUT CHECK PASS: [llength $macros] macros, constraints of [llength $::env(CHECK_SDC)] files, [llength $held_notes] notes on held pins"
