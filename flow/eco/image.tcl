# =============================================================================
# image.tcl : ECO tile picture with the new cells marked
# =============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr { double([$die xMin]) / $dbu }] [expr { double([$die yMin]) / $dbu }] \
                [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]

# Signal layers only, with the new cells and their nets highlighted
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

select -type Inst -name $::env(IMAGE_MARK) -highlight 0
select -type Net -name $::env(IMAGE_MARK_NETS) -highlight 1

save_image -area $area -resolution 0.08 $::env(IMAGE_PNG)

# Close-up of the patched region, 6 um round the new cells, with the cells
# and the marked nets alone
foreach layer {M2 M3 M4 M5} {
  gui::set_display_controls "Layers/$layer" visible false
}

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst [$block getInsts] {
  if { ![string match $::env(IMAGE_MARK) [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
}
set margin [expr { 6 * $dbu }]
set close [list [expr { double($x0 - $margin) / $dbu }] [expr { double($y0 - $margin) / $dbu }] \
                [expr { double($x1 + $margin) / $dbu }] [expr { double($y1 + $margin) / $dbu }]]
save_image -area $close -resolution 0.03 $::env(IMAGE_CLOSE_PNG)
