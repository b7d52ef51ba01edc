# =============================================================================
# floorplan.tcl : top outline from the tile and SRAM sizes
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

lassign [macro_grid] step_x step_y

set tiles [macros_of "ctp_tile*"]
set srams [macros_of "fakeram7_64x256"]

if { [llength $tiles] != 8 || [llength $srams] != 4 } {
  utl::error FLW 901 "Found [llength $tiles] tiles and [llength $srams] SRAMs, expected 8 and 4."
}

# -----------------------------------------------------------------------------
# Macro sizes
# -----------------------------------------------------------------------------

set tile_master  [[lindex $tiles 0] getMaster]
set sram_master  [[lindex $srams 0] getMaster]

set tile_width   [to_microns [$tile_master getWidth]]
set tile_height  [to_microns [$tile_master getHeight]]
set sram_width   [to_microns [$sram_master getWidth]]
set sram_height  [to_microns [$sram_master getHeight]]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Tile row on the grid
set tile_pitch     [snap_up [expr { $tile_width + $::env(CTP_TILE_CHANNEL) }] $step_x]
set tile_row_width [expr { 7 * $tile_pitch + $tile_width }]

# SRAM end columns
set column_width   [snap_up [expr { $sram_width + $::env(CTP_SRAM_CHANNEL) }] $step_x]
set stack_height   [expr { [snap_up [expr { $sram_height + $::env(CTP_SRAM_GAP) }] $step_y] + $sram_height }]

# The north strip takes any extra height of the SRAM stack.
set row_height     [expr { $::env(CTP_SOUTH_STRIP) + $tile_height + $::env(CTP_NORTH_STRIP) }]
set core_width     [snap_up [expr { $tile_row_width + 2 * $column_width }] $step_x]
set core_height    [snap_up [expr { max($row_height, $stack_height) }] $step_y]

# A step of the y grid is also a whole number of x steps.
set margin         [snap_up $::env(CTP_DIE_MARGIN) $step_y]
set die_width      [expr { $core_width + 2 * $margin }]
set die_height     [expr { $core_height + 2 * $margin }]

# Outline for initialize_floorplan
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "Top floorplan"
puts [format "  macro grid     %8.3f x %7.3f um" $step_x $step_y]
puts [format "  tile           %8.3f x %7.3f um" $tile_width $tile_height]
puts [format "  SRAM           %8.3f x %7.3f um" $sram_width $sram_height]
puts [format "  tile pitch     %8.3f um (channel %.3f um)" $tile_pitch [expr { $tile_pitch - $tile_width }]]
puts [format "  tile row       %8.3f um" $tile_row_width]
puts [format "  end column     %8.3f um" $column_width]
puts [format "  south strip    %8.3f um" [snap_up $::env(CTP_SOUTH_STRIP) $step_y]]
puts [format "  north strip    %8.3f um" [expr { $core_height - [snap_up $::env(CTP_SOUTH_STRIP) $step_y] - $tile_height }]]
puts [format "  core           %8.3f x %7.3f um (%.2f : 1)" $core_width $core_height [expr { $core_width / $core_height }]]
puts [format "  die            %8.3f x %7.3f um" $die_width $die_height]
