# =============================================================================
# macro_place.tcl : tile row and SRAM end columns
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

lassign [macro_grid] step_x step_y

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_left   [to_microns [$core xMin]]
set core_right  [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]

# -----------------------------------------------------------------------------
# Tile row
# -----------------------------------------------------------------------------

# u_tile0 at the west end
set tiles        [macros_of "ctp_tile*"]
set tile_master  [[lindex $tiles 0] getMaster]
set tile_width   [to_microns [$tile_master getWidth]]
set tile_height  [to_microns [$tile_master getHeight]]

set sram_master  [[lindex [macros_of "fakeram7_64x256"] 0] getMaster]
set sram_width   [to_microns [$sram_master getWidth]]
set sram_height  [to_microns [$sram_master getHeight]]

set tile_pitch   [snap_up [expr { $tile_width + $::env(CTP_TILE_CHANNEL) }] $step_x]
set column_width [snap_up [expr { $sram_width + $::env(CTP_SRAM_CHANNEL) }] $step_x]
set row_left     [expr { $core_left + $column_width }]
set row_bottom   [expr { $core_bottom + [snap_up $::env(CTP_SOUTH_STRIP) $step_y] }]

foreach inst $tiles {
  if { ![regexp {u_tile(\d+)$} [$inst getName] -> index] } {
    utl::error FLW 911 "Tile instance [$inst getName] has no index."
  }
  set x [expr { $row_left + $index * $tile_pitch }]
  place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation R0
}

# -----------------------------------------------------------------------------
# SRAM end columns
# -----------------------------------------------------------------------------

# All SRAM pins are on the left edge, so the west pair is mirrored (MY) to
# face the row. Bank 0 is the lower macro of each pair.
set core_top     [to_microns [$core yMax]]
set bank_pitch   [snap_up [expr { $sram_height + $::env(CTP_SRAM_GAP) }] $step_y]
set stack_height [expr { $bank_pitch + $sram_height }]
set stack_bottom [snap_down [expr { ($core_bottom + $core_top - $stack_height) / 2 }] $step_y]
set stack_bottom [expr { max($stack_bottom, $core_bottom) }]
set upper_bottom [expr { $stack_bottom + $bank_pitch }]

set west_x       $core_left
set east_x       [snap_down [expr { $core_right - $sram_width }] $step_x]

foreach inst [macros_of "fakeram7_64x256"] {
  set name [$inst getName]
  if { ![regexp -nocase {(west|east)\D*(\d)} $name -> side bank] } {
    utl::error FLW 912 "SRAM instance $name names no side and bank."
  }
  set y [expr { $bank == 0 ? $stack_bottom : $upper_bottom }]
  if { [string equal -nocase $side west] } {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "Top macros"
foreach inst [concat $tiles [macros_of "fakeram7_64x256"]] {
  set box [$inst getBBox]
  puts [format "  %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [to_microns [$box xMin]] [to_microns [$box yMin]]]
}
