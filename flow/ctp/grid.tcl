# =============================================================================
# grid.tcl : placement grid and unit procedures for the top
# =============================================================================

proc to_microns { value } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double($value) / $dbu }]
}

proc snap_up { value step } {
  return [expr { int(ceil($value / $step - 1e-6)) * $step }]
}

proc snap_down { value step } {
  return [expr { int(floor($value / $step + 1e-6)) * $step }]
}

proc least_common_multiple { a b } {
  set x $a
  set y $b
  while { $y != 0 } {
    set remainder [expr { $x % $y }]
    set x $y
    set y $remainder
  }
  return [expr { $a / $x * $b }]
}

proc find_site { name } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 900 "No site named $name."
}

# The macro grid keeps site columns, rail pairs and the M4 and M5 pin tracks
# in step, so tile pins land on the top's tracks and rows beside a macro
# stay whole.
proc macro_grid { } {
  set tech [[ord::get_db] getTech]
  set site [find_site $::env(PLACE_SITE)]
  set step_x [least_common_multiple [$site getWidth] [[$tech findLayer M5] getPitch]]
  set step_y [least_common_multiple [expr { 2 * [$site getHeight] }] [[$tech findLayer M4] getPitch]]
  return [list [to_microns $step_x] [to_microns $step_y]]
}

# Macros by master, sorted
proc macros_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $pattern [$master getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}
