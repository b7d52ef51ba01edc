# =============================================================================
# image.tcl : pictures of the flagged-crossing gate and its wires
# =============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc read_names { path } {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

# Box round the listed cells and the pins of the listed nets, in um
proc box_of { cells nets margin } {
  global block dbu
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set boxes {}
  foreach name $cells {
    lappend boxes [[$block findInst $name] getBBox]
  }
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set margin [expr { $margin * $dbu }]
  return [list [expr { double($x0 - $margin) / $dbu }] [expr { double($y0 - $margin) / $dbu }] \
               [expr { double($x1 + $margin) / $dbu }] [expr { double($y1 + $margin) / $dbu }]]
}

set nets  [read_names $::env(IMAGE_NETS)]
set cells [read_names $::env(IMAGE_CELLS)]

# Changed nets and used spares highlighted over the cells, without the other
# wires, from the tap to the gate
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach name $nets {
  select -type Net -name $name -highlight 1
}
foreach name $cells {
  select -type Inst -name $name -highlight 0
}
save_image -area [box_of $cells $nets 2] -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)

# Close view of the gate and its load
save_image -area [box_of [list $::env(IMAGE_CLOSE_CELL) $::env(IMAGE_CLOSE_LOAD)] {} 3] -resolution 0.01 \
  $::env(IMAGE_CLOSE_PNG)
