# =============================================================================
# image.tcl : layout picture of the top from its DEF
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

# Hide the supply mesh
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Resolution in um per pixel
set resolution 0.2
if { [info exists ::env(IMAGE_RESOLUTION)] } {
  set resolution $::env(IMAGE_RESOLUTION)
}
# save_image needs the GUI build, run offscreen.
save_image -area $area -resolution $resolution $::env(IMAGE_PNG)
