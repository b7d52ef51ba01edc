# =============================================================================
# global_place.tcl : scan chains after global placement, ends off synchronizers
# =============================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# A synchronizer's first stage must feed its second stage alone, so no chain
# may end on one at a scan output. Such a last flop trades places with the
# flop before it.

set block [ord::get_db_block]

proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc first_stage {inst} {
    return [string match {*_sync.meta*} [$inst getName]]
}

set swapped {}
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    set port_buffer [[chain_driver [$bterm getNet]] getInst]
    set last_net    [[$port_buffer findITerm A] getNet]
    set last        [[chain_driver $last_net] getInst]
    if {![first_stage $last]} {
        continue
    }

    set before_net [[$last findITerm SI] getNet]
    set before     [[chain_driver $before_net] getInst]
    set feed_net   [[$before findITerm SI] getNet]
    if {[first_stage $before] || ![string match SDFH* [[$before getMaster] getName]]} {
        error "scan ends: [$last getName] ends a chain behind [$before getName], which cannot take its place"
    }

    # Swap the last two flops
    [$before findITerm SI] disconnect
    [$last findITerm SI] disconnect
    [$port_buffer findITerm A] disconnect
    [$last findITerm SI] connect $feed_net
    [$before findITerm SI] connect $last_net
    [$port_buffer findITerm A] connect $before_net
    lappend swapped [$last getName] [$before getName]
}

# Update the chain record
if {[llength $swapped]} {
    set path $::env(REPORTS_DIR)/scan_chains.txt
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    foreach {last before} $swapped {
        set at_last   [lsearch -exact $lines "  $last"]
        set at_before [lsearch -exact $lines "  $before"]
        if {$at_last < 0 || $at_before != $at_last - 1} {
            error "scan ends: the chain record does not list $last right after $before"
        }
        set lines [lreplace $lines $at_before $at_last "  $last" "  $before"]
    }
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}
puts "scan ends: [expr {[llength $swapped] / 2}] chain ends moved off a synchronizer's first stage"
