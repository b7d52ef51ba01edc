# ==============================================================================
# floorplan.tcl : tile outline from its final cell area
# ==============================================================================

set db        [ord::get_db]
set block     [ord::get_db_block]
set micron    [[$db getTech] getDbUnitsPerMicron]
set site      NULL
foreach library [$db getLibs] {
    if {[$library findSite asap7sc7p5t] ne "NULL"} {
        set site [$library findSite asap7sc7p5t]
    }
}
set site_w    [expr {double([$site getWidth]) / $micron}]
set site_h    [expr {double([$site getHeight]) / $micron}]

set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect      $::env(TILE_ASPECT)
set margin      $::env(TILE_MARGIN)

# ------------------------------------------------------------------------------
# Cell area with scan
# ------------------------------------------------------------------------------

set area  0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_$flavour]
        incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is frozen with the RTL at the recorded final cell area. The
# synthesized area with scan above is only printed for comparison.
set final_area $::env(TILE_FINAL_CELL_AREA)
set core_area  [expr {$final_area / $utilization}]
set rows  [expr {int(round(sqrt($core_area * $aspect) / $site_h))}]
set sites [expr {int(ceil($core_area / ($rows * $site_h) / $site_w))}]
set core_w [expr {$sites * $site_w}]
set core_h [expr {$rows * $site_h}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_w}] [expr {2 * $margin + $core_h}]]

puts [format "tile floorplan: %d cells, %d flops, %.1f um2 with scan, core %.3f x %.3f um (%d rows of %d sites)" \
    [llength [$block getInsts]] $flops $area $core_w $core_h $rows $sites]
puts [format "tile floorplan: final cell area %.1f um2 at %.1f%%, synthesized cells with scan at %.1f%%" \
    $final_area [expr {100.0 * $final_area / ($core_w * $core_h)}] [expr {100.0 * $area / ($core_w * $core_h)}]]
