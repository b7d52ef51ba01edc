# =============================================================================
# image.tcl : layout picture with the spare groups marked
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

# Cells alone, with the groups highlighted, so that they show at this scale
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

select -type Inst -name spare_g* -highlight 0
select -type Net -name spare_g* -highlight 1

save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)

# Close view of one group, 3 um round it, with its tie wires on M1 to M3
if { [info exists ::env(IMAGE_CLOSE_PNG)] } {
  foreach layer {M1 M2 M3} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [$block getInsts] {
    if { ![string match "$::env(IMAGE_CLOSE_GROUP)_*" [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set margin [expr { 3 * $dbu }]
  set close [list [expr { double($x0 - $margin) / $dbu }] [expr { double($y0 - $margin) / $dbu }] \
                  [expr { double($x1 + $margin) / $dbu }] [expr { double($y1 + $margin) / $dbu }]]
  save_image -area $close -resolution 0.01 $::env(IMAGE_CLOSE_PNG)
}
