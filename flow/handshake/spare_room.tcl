# =============================================================================
# spare_room.tcl : room for the south strip's spare groups, kept or freed
# =============================================================================

# The south strip holds the feeder, the tower inputs' hold padding and most
# of the port buffers, and can leave no room for a spare group within 20 um
# of some of its cells. A box of three rows by 5.4 um at
# each point of CTP_SPARE_ROOM (um) is kept free of cells and of M2 wires
# from placement to detailed routing, and handed to the fillers before fill,
# where the spare stage then finds it. CTP_SPARE_ROOM_FREE selects the
# second action.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m2    [[ord::get_db_tech] findLayer M2]
set row   [[[lindex [$block getRows] 0] getSite] getHeight]
set base  [[lindex [$block getRows] 0] getOrigin]

# Fixed cells in the south strip, the tap cells among them, which a box
# steps past to the east
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] } {
    lappend fixed [$inst getBBox]
  }
}

proc clear_of { x1 y1 x2 y2 fixed } {
  foreach rect $fixed {
    if { [$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1 } {
      return [$rect xMax]
    }
  }
  return -1
}

set boxes {}
foreach {x y} $::env(CTP_SPARE_ROOM) {
  set width [expr { int(5.4 * $dbu) }]
  set x1    [expr { int($x * $dbu) - $width / 2 }]
  set y1    [expr { [lindex $base 1] + (int($y * $dbu - [lindex $base 1]) / $row - 1) * $row }]
  set y2    [expr { $y1 + 3 * $row }]
  for { set step 0 } { $step < 20 } { incr step } {
    set past [clear_of $x1 $y1 [expr { $x1 + $width }] $y2 $fixed]
    if { $past < 0 } {
      break
    }
    set x1 $past
  }
  lappend boxes [list $x1 $y1 [expr { $x1 + $width }] $y2]
}

# A box is known by its rows and width, since fixed cells may have moved it
proc same_box { rect box } {
  return [expr { [$rect yMin] == [lindex $box 1] && [$rect yMax] == [lindex $box 3] &&
                 [$rect xMax] - [$rect xMin] == [lindex $box 2] - [lindex $box 0] }]
}

if { [info exists ::env(CTP_SPARE_ROOM_FREE)] } {
  set freed 0
  foreach blockage [$block getBlockages] {
    foreach box $boxes {
      if { [same_box [$blockage getBBox] $box] } {
        odb::dbBlockage_destroy $blockage
        incr freed
        break
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    foreach box $boxes {
      if { [same_box [$obstruction getBBox] $box] } {
        odb::dbObstruction_destroy $obstruction
        incr freed
        break
      }
    }
  }
  puts "spare room: $freed blockages and obstructions freed"
} else {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    odb::dbObstruction_create $block $m2 $x1 $y1 $x2 $y2
  }
  puts "spare room: [llength $boxes] boxes kept"
}
