# ==============================================================================
# spare_groups.tcl : spare cell groups on a routed level
# ==============================================================================

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Thirteen spares, and a tie in each row that they take. The supply rails run
# along every row edge, so a tie net never leaves its row. The XOR and XNOR
# are the x2 cells, whose pins are on M1 alone: the x1 cells' M2 pins clash
# with the wires that pass over the fillers.
set spare_cells {XOR2x2 XNOR2x2 AOI22x1 OAI22x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 BUFx2 INVx1 INVx1}
set flavour  $::env(SPARE_FLAVOUR)
set tie_cell TIELOx1

proc master_of { name } {
  global db flavour
  set master [$db findMaster "${name}${flavour}"]
  if { $master == "NULL" } {
    utl::error FLW 961 "Spare groups: no cell ${name}${flavour}."
  }
  return $master
}

# ------------------------------------------------------------------------------
# Free runs of fillers
# ------------------------------------------------------------------------------

set filler_masters $::env(FILL_CELLS)
set row_height     [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width     [[[lindex [$block getRows] 0] getSite] getWidth]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Each row holds its fillers as {xmin xmax name}, sorted by xmin
set fillers [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $filler_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach row_y [dict keys $fillers] {
  dict set fillers $row_y [lsort -integer -index 0 [dict get $fillers $row_y]]
}

# Runs of abutting fillers in one row, as {start end}, long enough for a row
# part. Each row part takes one run, so that its tie wire passes over no
# functional cell.
set part_least [expr { int($::env(SPARE_PART_LEAST_UM) * $dbu) }]
set long_runs  [dict create]
proc long_runs { row_y } {
  global fillers long_runs part_least
  if { [dict exists $long_runs $row_y] } {
    return [dict get $long_runs $row_y]
  }
  set runs {}
  if { [dict exists $fillers $row_y] } {
    foreach filler [dict get $fillers $row_y] {
      lassign $filler start end
      if { [llength $runs] > 0 && [lindex $runs end 1] == $start } {
        lset runs end 1 $end
      } else {
        lappend runs [list $start $end]
      }
    }
  }
  set long {}
  foreach run $runs {
    if { [lindex $run 1] - [lindex $run 0] >= $part_least } {
      lappend long $run
    }
  }
  dict set long_runs $row_y $long
  return $long
}

# The part of a run inside [x0, x1], or {}
proc clip { run x0 x1 } {
  lassign $run start end
  set start [expr { max($start, $x0) }]
  set end   [expr { min($end, $x1) }]
  return [expr { $end > $start ? [list $start $end] : {} }]
}

# ------------------------------------------------------------------------------
# Clear M2 tracks
# ------------------------------------------------------------------------------

# The tie nets are routed with every other wire held, so each spare and tie
# must sit under a stretch of an M2 track that no wire takes, with a site to
# spare at each end, and that its input pins, or the tie's output, reach with
# a via. The tracks beside the wires of the nets that set the level's port
# arcs count as taken too (busy_tracks.py). Each row keeps its clear
# stretches as {track_y start end}.
set m2_layer   [[ord::get_db_tech] findLayer M2]
set m2_tracks  [lsort -integer -unique [[$block findTrackGrid $m2_layer] getGridY]]
set track_edge $site_width
set die        [$block getDieArea]

set busy   [dict create]
set handle [open $::env(SPARE_BUSY)]
while { [gets $handle line] >= 0 } {
  lassign $line track_y start end
  dict lappend busy $track_y [list $start $end]
}
close $handle

set clear [dict create]
proc row_clear { row_y } {
  global clear busy m2_tracks row_height track_edge die
  if { [dict exists $clear $row_y] } {
    return [dict get $clear $row_y]
  }
  set stretches {}
  foreach track_y $m2_tracks {
    if { $track_y <= $row_y || $track_y >= $row_y + $row_height } {
      continue
    }
    set from [$die xMin]
    set taken {}
    if { [dict exists $busy $track_y] } {
      set taken [lsort -integer -index 0 [dict get $busy $track_y]]
    }
    foreach stretch [concat $taken [list [list [$die xMax] [$die xMax]]]] {
      lassign $stretch start end
      if { $start - $track_edge > $from + $track_edge } {
        lappend stretches [list $track_y [expr { $from + $track_edge }] [expr { $start - $track_edge }]]
      }
      set from [expr { max($from, $end) }]
    }
  }
  dict set clear $row_y $stretches
  return $stretches
}

# The M1 shape of VIA12, which a pin must hold at the track
set via_width  0
set via_height 0
foreach box [[[ord::get_db_tech] findVia VIA12] getBoxes] {
  if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] eq "M1" } {
    set via_width  [expr { [$box xMax] - [$box xMin] }]
    set via_height [expr { [$box yMax] - [$box yMin] }]
  }
}
if { $via_width == 0 } {
  utl::error FLW 963 "Spare groups: no M1 shape in VIA12."
}

set pin_track [dict create]
proc pins_on_track { cell row_y track_y } {
  global pin_track tie_cell row_orient via_width via_height
  set orient [dict get $row_orient $row_y]
  set offset [expr { $track_y - $row_y }]
  set key "$cell $orient $offset"
  if { [dict exists $pin_track $key] } {
    return [dict get $pin_track $key]
  }
  set master [master_of $cell]
  if { $orient eq "MX" } {
    set offset [expr { [$master getHeight] - $offset }]
  }
  set reached 1
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" || ($cell ne $tie_cell && [$mterm getIoType] != "INPUT") } {
      continue
    }
    set found 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" || [$layer getName] ne "M1" } {
          continue
        }
        if { 2 * [$box yMin] <= 2 * $offset - $via_height && 2 * [$box yMax] >= 2 * $offset + $via_height
             && [$box xMax] - [$box xMin] >= $via_width } {
          set found 1
        }
      }
    }
    if { !$found } {
      set reached 0
    }
  }
  dict set pin_track $key $reached
  return $reached
}

# Leftmost place of a cell in a span under a clear stretch of a track that
# its pins reach, or {}
proc clear_place { cell row_y span width } {
  global site_width
  lassign $span start end
  set best {}
  foreach stretch [row_clear $row_y] {
    lassign $stretch track_y clear_start clear_end
    if { $clear_end <= $start || $clear_start >= $end || ![pins_on_track $cell $row_y $track_y] } {
      continue
    }
    set x [expr { max($start, $clear_start) }]
    set x [expr { $start + (($x - $start + $site_width - 1) / $site_width) * $site_width }]
    if { $x + $width <= min($end, $clear_end) && ($best == {} || $x < $best) } {
      set best $x
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

# A cell at x splits its span in two.
proc set_cell { spaces_name placed_name row index x cell width } {
  upvar $spaces_name spaces $placed_name placed
  lassign [lindex $spaces $row $index] start end
  set pieces {}
  if { $x > $start } {
    lappend pieces [list $start $x]
  }
  if { $x + $width < $end } {
    lappend pieces [list [expr { $x + $width }] $end]
  }
  lset spaces $row [lreplace [lindex $spaces $row] $index $index {*}$pieces]
  lset placed $row [concat [lindex $placed $row] [list $cell $x]]
}

# Each row first gets its tie, then the spares go widest first into the
# tightest span of any row where they can sit under a clear track. A row left
# with fewer than three spares fails the place. Returns
# {{row_y {cell x ...}} ...} or {}.
proc pack { row_ys spaces } {
  global spare_cells tie_cell
  set placed [lrepeat [llength $row_ys] {}]

  set tie_width [[master_of $tie_cell] getWidth]
  for { set row 0 } { $row < [llength $row_ys] } { incr row } {
    set found 0
    set index 0
    foreach span [lindex $spaces $row] {
      set x [clear_place $tie_cell [lindex $row_ys $row] $span $tie_width]
      if { $x != {} } {
        set_cell spaces placed $row $index $x $tie_cell $tie_width
        set found 1
        break
      }
      incr index
    }
    if { !$found } {
      return {}
    }
  }

  set order {}
  foreach cell $spare_cells {
    lappend order [list $cell [[master_of $cell] getWidth]]
  }
  foreach item [lsort -integer -decreasing -index 1 $order] {
    lassign $item cell width
    set best_row  -1
    set best_left 1e18
    for { set row 0 } { $row < [llength $spaces] } { incr row } {
      set index 0
      foreach span [lindex $spaces $row] {
        set left [expr { [lindex $span 1] - [lindex $span 0] - $width }]
        if { $left >= 0 && $left < $best_left } {
          set x [clear_place $cell [lindex $row_ys $row] $span $width]
          if { $x != {} } {
            set best_left $left
            set best_row  $row
            set best_span $index
            set best_x    $x
          }
        }
        incr index
      }
    }
    if { $best_row < 0 } {
      return {}
    }
    set_cell spaces placed $best_row $best_span $best_x $cell $width
  }

  set parts {}
  for { set row 0 } { $row < [llength $row_ys] } { incr row } {
    if { [llength [lindex $placed $row]] < 8 } {
      return {}
    }
    lappend parts [list [lindex $row_ys $row] [lindex $placed $row]]
  }
  return $parts
}

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------

# A group takes a run of fillers in each of two rows, or three where two
# don't hold it, inside a box of the box width and height, nearest its grid
# point. Returns {distance parts}.
set box_width    [expr { int($::env(SPARE_BOX_UM) * $dbu / $site_width) * $site_width }]
set box_rows     [expr { int($::env(SPARE_BOX_UM) * $dbu / $row_height) }]
set search_rows  $::env(SPARE_SEARCH_ROWS)
set search_width [expr { int($::env(SPARE_SEARCH_UM) * $dbu) }]

# Every choice of count items from a list, in order
proc choose { items count } {
  if { $count == 0 } {
    return [list {}]
  }
  set result {}
  for { set index 0 } { $index <= [llength $items] - $count } { incr index } {
    foreach rest [choose [lrange $items [expr { $index + 1 }] end] [expr { $count - 1 }]] {
      lappend result [concat [list [lindex $items $index]] $rest]
    }
  }
  return $result
}

proc group_place { px py rows } {
  global fillers row_height box_width box_rows search_rows search_width
  set row_ys {}
  foreach row_y [lsort -integer [dict keys $fillers]] {
    if { abs($row_y - $py) <= ($search_rows + $box_rows) * $row_height } {
      lappend row_ys $row_y
    }
  }
  set starts {}
  foreach row_y $row_ys {
    foreach run [long_runs $row_y] {
      lassign $run start end
      foreach x0 [list $start [expr { $end - $box_width }]] {
        if { abs($x0 + $box_width / 2 - $px) <= $search_width } {
          lappend starts $x0
        }
      }
    }
  }
  set best {}
  set best_distance 1e18
  foreach x0 [lsort -integer -unique $starts] {
    set x1 [expr { $x0 + $box_width }]

    # The longest run of each row inside the window
    set spans [dict create]
    foreach row_y $row_ys {
      set longest {}
      foreach run [long_runs $row_y] {
        set span [clip $run $x0 $x1]
        if { $span != {} && ($longest == {} ||
             [lindex $span 1] - [lindex $span 0] > [lindex $longest 1] - [lindex $longest 0]) } {
          set longest $span
        }
      }
      if { $longest != {} } {
        dict set spans $row_y $longest
      }
    }

    # Bands of the box height, lowest row within the search
    foreach lower_y [dict keys $spans] {
      if { abs($lower_y - $py) > $search_rows * $row_height } {
        continue
      }
      set band {}
      dict for {row_y span} $spans {
        if { $row_y >= $lower_y && $row_y < $lower_y + $box_rows * $row_height } {
          lappend band [list [expr { [lindex $span 1] - [lindex $span 0] }] $row_y $span]
        }
      }
      if { [llength $band] < $rows } {
        continue
      }
      set band [lrange [lsort -integer -decreasing -index 0 $band] 0 [expr { $rows + 1 }]]
      foreach chosen [choose $band $rows] {
        set chosen_ys {}
        set single {}
        foreach item [lsort -integer -index 1 $chosen] {
          lappend chosen_ys [lindex $item 1]
          lappend single [list [lindex $item 2]]
        }
        if { [lindex $chosen_ys 0] != $lower_y } {
          continue
        }
        set parts [pack $chosen_ys $single]
        if { $parts == {} } {
          continue
        }
        set xmin 1e18
        set xmax -1e18
        set ymin 1e18
        set ymax -1e18
        foreach part $parts {
          lassign $part row_y placed
          set ymin [expr { min($ymin, $row_y) }]
          set ymax [expr { max($ymax, $row_y + $row_height) }]
          foreach {cell x} $placed {
            set xmin [expr { min($xmin, $x) }]
            set xmax [expr { max($xmax, $x + [[master_of $cell] getWidth]) }]
          }
        }
        set distance [expr { hypot(($xmin + $xmax) / 2.0 - $px, ($ymin + $ymax) / 2.0 - $py) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best [list $distance $parts]
        }
      }
    }
  }
  return $best
}

# Fillers under a placed cell are removed. The gaps that they leave are
# filled again once the tie nets are routed.
proc take_fillers { row_y start end } {
  global fillers block long_runs
  dict unset long_runs $row_y
  set kept {}
  foreach filler [dict get $fillers $row_y] {
    lassign $filler xmin xmax name
    if { $xmax <= $start || $xmin >= $end } {
      lappend kept $filler
    } else {
      odb::dbInst_destroy [$block findInst $name]
    }
  }
  dict set fillers $row_y $kept
}

# ------------------------------------------------------------------------------
# Cells and tie nets
# ------------------------------------------------------------------------------

set tie_nets {}
set group    0
set report   [open $::env(SPARE_REPORT) w]
puts $report "group\tkind\tx_um\ty_um\tdistance_um\trows\tcells"

# Cells and tie nets of one group at its place. Returns the group's centre.
proc add_group { place kind px py } {
  global block group tie_cell tie_nets report dbu row_height row_orient
  lassign $place distance parts
  set prefix [format "spare_g%02d" $group]
  set count  [dict create]
  set cells  0
  set part_index 0
  set xmin 1e18
  set xmax -1e18
  set ymin 1e18
  set ymax -1e18
  foreach part $parts {
    lassign $part row_y placed
    set net [odb::dbNet_create $block "${prefix}_low_$part_index"]
    $net setSigType SIGNAL
    lappend tie_nets [$net getName]
    foreach {cell x} $placed {
      set master [master_of $cell]
      if { $cell eq $tie_cell } {
        set name "${prefix}_tie_$part_index"
      } else {
        dict incr count $cell 0
        set name "${prefix}_${cell}_[dict get $count $cell]"
        dict incr count $cell
      }
      take_fillers $row_y $x [expr { $x + [$master getWidth] }]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] != "SIGNAL" } {
          continue
        }
        if { $cell eq $tie_cell || [$mterm getIoType] == "INPUT" } {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch 1
      set xmin [expr { min($xmin, $x) }]
      set xmax [expr { max($xmax, $x + [$master getWidth]) }]
      incr cells
    }
    set ymin [expr { min($ymin, $row_y) }]
    set ymax [expr { max($ymax, $row_y + $row_height) }]
    incr part_index
  }
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%d\t%d" $prefix $kind [expr { $px / double($dbu) }] \
    [expr { $py / double($dbu) }] [expr { $distance / $dbu }] [llength $parts] $cells]
  incr group
  return [list [expr { ($xmin + $xmax) / 2.0 }] [expr { ($ymin + $ymax) / 2.0 }]]
}

# Two rows near the point, then three, then both twice and four times as far
proc place_group { px py kind } {
  global search_rows search_width
  set rows_near  $search_rows
  set width_near $search_width
  set place {}
  foreach {scale rows} {1 2 1 3 2 2 2 3 4 2 4 3} {
    set search_rows  [expr { $rows_near * $scale }]
    set search_width [expr { $width_near * $scale }]
    set place [group_place $px $py $rows]
    if { $place != {} } {
      break
    }
  }
  set search_rows  $rows_near
  set search_width $width_near
  if { $place == {} } {
    utl::error FLW 962 "Spare groups: no room near ([expr { $px / 1000.0 }], [expr { $py / 1000.0 }])."
  }
  return [add_group $place $kind $px $py]
}

# Groups at the grid points
set centres {}
foreach {px_um py_um} $::env(SPARE_POINTS) {
  lappend centres [place_group [expr { int($px_um * $dbu) }] [expr { int($py_um * $dbu) }] grid]
}

# Further groups where a functional cell lies beyond the reach of every
# group, at the farthest such cell first
set reach [expr { $::env(SPARE_REACH_UM) * $dbu }]
set functional {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP} || [string match spare_g* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  lappend functional [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}
set nearest {}
foreach cell $functional {
  set best 1e18
  foreach centre $centres {
    set best [expr { min($best, hypot([lindex $cell 0] - [lindex $centre 0], [lindex $cell 1] - [lindex $centre 1])) }]
  }
  lappend nearest $best
}
while { 1 } {
  set farthest 0
  set far_index -1
  for { set index 0 } { $index < [llength $nearest] } { incr index } {
    if { [lindex $nearest $index] > $farthest } {
      set farthest  [lindex $nearest $index]
      set far_index $index
    }
  }
  if { $farthest <= $reach } {
    break
  }
  lassign [lindex $functional $far_index] cx cy
  set centre [place_group [expr { int($cx) }] [expr { int($cy) }] reach]
  for { set index 0 } { $index < [llength $nearest] } { incr index } {
    lassign [lindex $functional $index] cx cy
    set distance [expr { hypot($cx - [lindex $centre 0], $cy - [lindex $centre 1]) }]
    if { $distance < [lindex $nearest $index] } {
      lset nearest $index $distance
    }
  }
}
close $report
puts "spare groups: $group groups, [llength $tie_nets] tie nets"

# The tie nets are routed in a session of their own, with every other wire
# held, and the fillers go back after that.
global_connect
write_db $::env(SPARE_OUT_ODB)
