# =============================================================================
# ring_balance.tcl : the grade top's ring registers after the tiles' at FF,
#                    by pads on the routed block
# =============================================================================

# The clock tree stage aims the top's ring registers CTP_RING_LEAD after the
# tiles' ring registers, on placement estimates at SS. On the grade's routed
# block the ring trunk to the tile pins is slower than that estimate and the
# top's register tree is faster, and at FF, where the trunk's wire delay
# shrinks less than the tree's cell delay, the top's ring registers came out
# about 40 ps before the tiles'. Flat timing counts the ring outputs from the
# mean ring clock arrival over both levels, which the tiles' registers set,
# so the top's early registers launched ring_dout too soon for hold.
#
# Here the routed block is extracted, both sides are measured at FF, and
# pads go before the root of the top's ring register tree until it is
# CTP_RING_LEAD after the tiles' registers, coarse pads first, then fine
# ones, none passing the aim. The pads sit in filler gaps beside the tree's
# root, so no logic cell moves, and only the nets that changed are routed
# again.

foreach file $::env(ECO_LIBERTY) {
  read_liberty $file
}
read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] .. ctp clock_tree.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set coarse     $::env(RING_PAD_COARSE)
set fine       $::env(RING_PAD_FINE)
set lead       $::env(CTP_RING_LEAD)
set tile_view  $::env(RING_TILE_VIEW)

# Parasitics as the flow's final report extracts them
proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  read_spef $spef
}
extract $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_tns

# -----------------------------------------------------------------------------
# Arrivals at FF
# -----------------------------------------------------------------------------

# Midway between early and late, as the port budgets count them
proc midway { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
  }
  return [expr { $total / [llength $pins] }]
}

set tile_pins [macro_clock_pins "ctp_tile*" ring_clk]
set registers [register_clock_pins ring_clk]
if { [llength $tile_pins] != 8 || [llength $registers] == 0 } {
  utl::error FLW 961 "Ring balance: [llength $tile_pins] tile ring clock pins and [llength $registers] top ring registers."
}

# The tiles' ring registers: the tile pins and the tile view's insertion
proc tile_registers {} {
  global tile_pins tile_view
  return [expr { [midway $tile_pins] + [view_insertion $tile_view ring_clk [mean_slew $tile_pins]] }]
}

set target [expr { [tile_registers] + $lead }]
puts [format "Ring clock at FF before the pads: tiles' registers %.1f ps, top's registers %.1f ps, aim %.1f ps" \
  [tile_registers] [midway $registers] $target]

# -----------------------------------------------------------------------------
# Fillers by row, as the hold repair takes them
# -----------------------------------------------------------------------------

set filler_masters $::env(FILL_CELLS)
set row_height     [[[lindex [$block getRows] 0] getSite] getHeight]

set rows [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $filler_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach row_y [dict keys $rows] {
  dict set rows $row_y [lsort -integer -index 0 [dict get $rows $row_y]]
}

# Nearest run of abutting fillers, wide enough, within five rows: {x y names}
proc filler_run { x y width } {
  global rows row_height
  set best {}
  set best_distance 1e18
  dict for {row_y fillers} $rows {
    if { abs($row_y - $y) > 5 * $row_height } {
      continue
    }
    set count [llength $fillers]
    for { set first 0 } { $first < $count } { incr first } {
      lassign [lindex $fillers $first] start end name
      set names [list $name]
      set last $first
      while { $end - $start < $width && $last + 1 < $count } {
        set next [lindex $fillers [expr { $last + 1 }]]
        if { [lindex $next 0] != $end } {
          break
        }
        set end [lindex $next 1]
        lappend names [lindex $next 2]
        incr last
      }
      if { $end - $start < $width } {
        continue
      }
      set distance [expr { abs($start - $x) + abs($row_y - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $start $row_y $names]
      }
    }
  }
  return $best
}

proc take_fillers { row_y names } {
  global rows block
  set kept {}
  foreach filler [dict get $rows $row_y] {
    if { [lsearch -exact $names [lindex $filler 2]] < 0 } {
      lappend kept $filler
    }
  }
  dict set rows $row_y $kept
  foreach name $names {
    odb::dbInst_destroy [$block findInst $name]
  }
}

# -----------------------------------------------------------------------------
# Pads before the tree's root
# -----------------------------------------------------------------------------

global_route -start_incremental

# The tree's root: the load of the ring root buffer that is not the trunk's
# feed, past any pads of the clock tree stage
proc tree_root_pin {} {
  set block [ord::get_db_block]
  set net   [[[$block findInst ring_root] findITerm Y] getNet]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match ring_feed* [[$iterm getInst] getName]] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      utl::error FLW 962 "Ring balance: [$net getName] has [llength $loads] loads besides the trunk's feed."
    }
    set load [lindex $loads 0]
    if { ![regexp {^ring_register_(pad|fine)} [[$load getInst] getName]] } {
      return $load
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  utl::error FLW 962 "Ring balance: no tree root below ring_root."
}
set root_pin  [tree_root_pin]
set tree_root [[$root_pin getInst] getName]
puts "Ring clock tree root: $tree_root"
set changed_nets [list [[$root_pin getNet] getName]]
set anchor       [[$root_pin getInst] getBBox]
set pads         0

# One pad between the tree's root and its feed, in the nearest filler gap.
# Each pad's own delay is taken from its arc once it is in, since the feed's
# extracted wire no longer holds once a pin moves; the routed block is
# extracted again at the end. Returns the pad, or NULL where it would pass
# the aim.
proc pin_midway { inst pin } {
  return [midway [list [get_pins "[$inst getName]/$pin"]]]
}

proc add_pad { cell } {
  global block db root_pin anchor pads added needed changed_nets
  set master [$db findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 963 "Ring balance: no cell $cell."
  }
  set name "ring_register_late_$pads"
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  set feed [$root_pin getNet]
  # The clock tree stage keeps its nets from repair; the pads join them.
  set kept [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $root_pin disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $root_pin connect $net
  $feed setDoNotTouch $kept
  set run [filler_run [$anchor xMin] [$anchor yMin] [$master getWidth]]
  if { $run == {} } {
    utl::error FLW 964 "Ring balance: no room for $name near $::tree_root."
  }
  lassign $run x y names
  set orient [[$block findInst [lindex $names 0]] getOrient]
  take_fillers $y $names
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set delay [expr { [pin_midway $inst Y] - [pin_midway $inst A] }]
  if { $added + $delay > $needed } {
    $feed setDoNotTouch 0
    $root_pin disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    $root_pin connect $feed
    $feed setDoNotTouch $kept
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return NULL
  }
  set added [expr { $added + $delay }]
  $inst setDoNotTouch 1
  $net setDoNotTouch $kept
  lappend changed_nets [$net getName]
  incr pads
  return $inst
}

set added  0.0
set needed [expr { $target - [midway $registers] }]
foreach cell [list $coarse $fine] {
  while { $pads < 12 && $added < $needed } {
    if { [add_pad $cell] == "NULL" } {
      break
    }
  }
}
puts [format "Ring clock at FF: %d pads add %.1f ps of the %.1f ps to the aim" $pads $added $needed]

global_connect

# Nets whose pins changed lose their wires and are routed again.
foreach name [lsort -unique $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

set_thread_count $::env(ECO_THREADS)
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/ring_balance_drc.rpt -verbose 1]
detailed_route {*}$route_args

set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
global_connect

# The routed result, extracted again
extract $::env(ECO_ROUTED_SPEF)
report_tns
puts [format "ring balance: %d pads; at FF, tiles' registers %.1f ps, top's registers %.1f ps, aim %.1f ps" \
  $pads [tile_registers] [midway $registers] $target]

write_db $::env(ECO_OUT_ODB)
