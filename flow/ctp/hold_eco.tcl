# =============================================================================
# hold_eco.tcl : delay cells on the routed top's last hold misses
# =============================================================================

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Fillers by row
# -----------------------------------------------------------------------------

set filler_masters $::env(FILL_CELLS)
set row_height     [[[lindex [$block getRows] 0] getSite] getHeight]

# Each row holds its fillers as {xmin xmax name}, sorted by xmin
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

# Nearest run of abutting fillers, wide enough, within five rows. Returns
# {x y names}. No logic cell moves.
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
# Delay cells
# -----------------------------------------------------------------------------

global_route -start_incremental

set changed_nets {}
set added        0
set edits [open $::env(ECO_EDITS)]
while { [gets $edits line] >= 0 } {
  lassign [split $line "\t"] pin_name cell_name
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 951 "Hold ECO: no pin $pin_name."
  }
  set master [$db findMaster $cell_name]
  if { $master == "NULL" } {
    utl::error FLW 952 "Hold ECO: no cell $cell_name."
  }
  set net [$iterm getNet]

  # The cell drives the pin alone, so the net's other loads keep their timing.
  set name "hold_eco_$added"
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  lappend changed_nets [$net getName] [$output getName]

  set anchor [[$iterm getInst] getBBox]
  set run [filler_run [$anchor xMin] [$anchor yMin] [$master getWidth]]
  if { $run == {} } {
    utl::error FLW 953 "Hold ECO: no room for $name near $pin_name."
  }
  lassign $run x y names
  set orient [[$block findInst [lindex $names 0]] getOrient]
  take_fillers $y $names
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
close $edits

global_connect

# Nets whose pins changed lose their wires and are routed again.
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "hold eco: $added cells added, [llength $changed_nets] nets routed again"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

set_thread_count $::env(ECO_THREADS)
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/hold_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUT_ODB)
