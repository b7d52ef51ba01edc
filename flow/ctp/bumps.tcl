# =============================================================================
# bumps.tcl : supply bumps as block pins and drop feed points
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

# The flow sources this file inside a procedure.
global bump_pitch pad_size feed_step die_width die_height

set bump_pitch 50.0
set pad_size   16.0
set feed_step  5.4

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [to_microns [$die dx]]
set die_height [to_microns [$die dy]]
set centre_x   [expr { $die_width / 2.0 }]
set centre_y   [expr { $die_height / 2.0 }]

# Bump sites inside the die
proc bump_sites { origin_x origin_y } {
  global bump_pitch pad_size die_width die_height
  set sites {}
  set first_x [expr { $origin_x - $bump_pitch * floor($origin_x / $bump_pitch) }]
  set first_y [expr { $origin_y - $bump_pitch * floor($origin_y / $bump_pitch) }]
  for { set x $first_x } { $x <= $die_width } { set x [expr { $x + $bump_pitch }] } {
    for { set y $first_y } { $y <= $die_height } { set y [expr { $y + $bump_pitch }] } {
      if { $x - $pad_size / 2 < 0 || $x + $pad_size / 2 > $die_width } {
        continue
      }
      if { $y - $pad_size / 2 < 0 || $y + $pad_size / 2 > $die_height } {
        continue
      }
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# M9 straps of a net
proc top_straps { net_name } {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps [list [to_microns [$wire xMin]] [to_microns [$wire xMax]] \
                           [to_microns [$wire yMin]] [to_microns [$wire yMax]]]
    }
  }
  return $straps
}

# Each pad landing on an M9 strap becomes a supply pin of the block and three
# feed points of the drop analysis.
proc feed_points { net_name sites } {
  global pad_size feed_step
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set layer  [[[ord::get_db] getTech] findLayer M9]
  set net    [$block findNet $net_name]
  set bterm  [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]

  set points {}
  foreach site $sites {
    lassign $site x y
    set found 0
    foreach strap [top_straps $net_name] {
      lassign $strap x_min x_max y_min y_max
      set strap_x [expr { ($x_min + $x_max) / 2.0 }]
      if { abs($strap_x - $x) > $pad_size / 2 } {
        continue
      }

      # Pad landing on strap
      set pin_bottom [expr { max($y_min, $y - $pad_size / 2) }]
      set pin_top    [expr { min($y_max, $y + $pad_size / 2) }]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer \
        [expr { round($x_min * $dbu) }] [expr { round($pin_bottom * $dbu) }] \
        [expr { round($x_max * $dbu) }] [expr { round($pin_top * $dbu) }]
      $bpin setPlacementStatus FIRM

      foreach dy [list [expr { -$feed_step }] 0.0 $feed_step] {
        set feed_y [expr { $y + $dy }]
        if { $feed_y > $pin_bottom && $feed_y < $pin_top } {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
          incr found
        }
      }
    }
    if { $found == 0 } {
      utl::error FLW 931 "No $net_name strap under the bump at $x $y."
    }
  }
  return $points
}

# Bump rows lie half a pitch off the centre line, and the VSS array sits half
# a pitch east of the VDD array.
set row_y     [expr { $centre_y - $bump_pitch / 2 }]
set vdd_sites [bump_sites $centre_x $row_y]
set vss_sites [bump_sites [expr { $centre_x + $bump_pitch / 2 }] $row_y]

# -----------------------------------------------------------------------------
# Feed point file
# -----------------------------------------------------------------------------

set stream [open $::env(CTP_POWER_SOURCES) w]
puts $stream "# ============================================================================="
puts $stream "# power_sources.toml : supply bump feed points, written by flow/ctp/bumps.tcl"
puts $stream "# ============================================================================="
puts $stream ""
puts $stream "# [llength $vdd_sites] VDD and [llength $vss_sites] VSS bumps, [format %.0f $bump_pitch] um apart on each rail"
puts $stream "\[power\]"
puts $stream "sources.VDD = \["
puts $stream "  [join [feed_points VDD $vdd_sites] ",\n  "],"
puts $stream "\]"
puts $stream "sources.VSS = \["
puts $stream "  [join [feed_points VSS $vss_sites] ",\n  "],"
puts $stream "\]"
close $stream

puts "Supply bumps: [llength $vdd_sites] VDD, [llength $vss_sites] VSS, written to $::env(CTP_POWER_SOURCES)"
