# =============================================================================
# global_place.tcl : grade block chains, ends off synchronizers
# =============================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# -----------------------------------------------------------------------------
# Chains grouped by clock branch
# -----------------------------------------------------------------------------

# A scan hop between flops behind different clock gates needs hold padding,
# because the two clock paths part near the root. Each chain therefore takes
# the flops of one clock net in a run, in their placed order, and the runs
# follow one another by their mean place in that order.
proc chain_by_clock_net {names} {
  set block [ord::get_db_block]
  set runs  [dict create]
  set index 0
  foreach name $names {
    set inst [$block findInst $name]
    set key  [[[$inst findITerm CLK] getNet] getName]
    dict lappend runs $key [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {key members} $runs {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend ranked [list [expr { double($total) / [llength $members] }] $members]
  }
  set order {}
  foreach run [lsort -real -index 0 $ranked] {
    foreach member [lindex $run 1] {
      lappend order [lindex $member 1]
    }
  }
  return $order
}

proc chain_rewire {flops} {
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set out_pin NULL
  foreach iterm [$tail_net getITerms] {
    if { [$iterm isInputSignal] && [string match scan_out*_buffer [[$iterm getInst] getName]] } {
      set out_pin $iterm
    }
  }
  if { $out_pin eq "NULL" } {
    error "scan order: [[lindex $flops end] getName] does not end its chain"
  }
  return [list $head $out_pin]
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

# A synchronizer's first stage must feed its second stage alone, so no chain
# may end on one at a scan output. The last flop of a chain that is no first
# stage moves to its end, since the ring chain can end on a run of several
# first stages.
proc first_stage {inst} {
  return [string match {*_sync.meta*} [$inst getName]]
}

proc chain_end_off_sync {flops} {
  set last [expr { [llength $flops] - 1 }]
  for {set index $last} {$index >= 0} {incr index -1} {
    if { ![first_stage [lindex $flops $index]] } {
      break
    }
  }
  if { $index < 0 } {
    error "scan ends: every flop of the chain ending at [[lindex $flops end] getName] is a first stage"
  }
  if { $index == $last } {
    return $flops
  }
  set moved [lindex $flops $index]
  puts "scan ends: [$moved getName] moved to the end, after [[lindex $flops end] getName]"
  return [concat [lreplace $flops $index $index] [list $moved]]
}

# -----------------------------------------------------------------------------
# Stitch again
# -----------------------------------------------------------------------------

set record_path $::env(REPORTS_DIR)/scan_chains.txt
set channel [open $record_path]
set record_lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set chains_in {}
foreach line $record_lines {
  if { [regexp {^chain } $line] } {
    lappend chains_in [list $line {}]
  } else {
    set last [lindex $chains_in end]
    lset chains_in end [list [lindex $last 0] [concat [lindex $last 1] [list [string trim $line]]]]
  }
}

set record_lines {}
set boundaries 0
foreach chain $chains_in {
  lassign $chain title names
  set old_flops [lmap name $names { $block findInst $name }]
  lassign [chain_rewire $old_flops] head out_pin
  set flops [chain_end_off_sync [chain_by_clock_net $names]]

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $out_pin disconnect
  set net $head
  set previous ""
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set clock [[[$inst findITerm CLK] getNet] getName]
    if { $previous ne "" && $clock ne $previous } {
      incr boundaries
    }
    set previous $clock
  }
  $out_pin connect $net

  lappend record_lines $title
  foreach inst $flops {
    lappend record_lines "  [$inst getName]"
  }
}
set channel [open $record_path w]
puts $channel [join $record_lines "\n"]
close $channel
puts "scan order: [llength $chains_in] chains with $boundaries hops between clock nets"
