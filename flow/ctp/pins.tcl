# =============================================================================
# pins.tcl : block pins by interface and edge
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

# The flow sources this file inside a procedure.
global die_left die_right die_bottom die_top
global vertical_layer horizontal_layer vertical_size horizontal_size

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_left   [to_microns [$die xMin]]
set die_right  [to_microns [$die xMax]]
set die_bottom [to_microns [$die yMin]]
set die_top    [to_microns [$die yMax]]
set core       [$block getCoreArea]
set core_left  [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]
set core_top   [to_microns [$core yMax]]

# Pin layers and sizes
set vertical_layer   M5
set horizontal_layer M4
set vertical_size    {0.024 0.192}
set horizontal_size  {0.192 0.024}

proc track_near { layer_name coordinate } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [expr { round($coordinate * [$block getDbUnitsPerMicron]) }]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [to_microns $best]
}

proc place_south { name x } {
  global vertical_layer vertical_size die_bottom
  place_pin -pin_name $name -layer $vertical_layer -pin_size $vertical_size \
    -location [list [track_near $vertical_layer $x] $die_bottom] -force_to_die_boundary
}

proc place_north { name x } {
  global vertical_layer vertical_size die_top
  place_pin -pin_name $name -layer $vertical_layer -pin_size $vertical_size \
    -location [list [track_near $vertical_layer $x] $die_top] -force_to_die_boundary
}

proc place_west { name y } {
  global horizontal_layer horizontal_size die_left
  place_pin -pin_name $name -layer $horizontal_layer -pin_size $horizontal_size \
    -location [list $die_left [track_near $horizontal_layer $y]] -force_to_die_boundary
}

proc pin_centre_x { inst pin_name } {
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 921 "[$inst getName] has no pin $pin_name."
  }
  set box [$iterm getBBox]
  return [to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

set tiles [macros_of "ctp_tile*"]

# -----------------------------------------------------------------------------
# South: tower word under its tile
# -----------------------------------------------------------------------------

# Tower (row h, ring 3t+r) enters directly below tw_et bit 8(3h+r)+b of
# tile t, so the feeder register sits on a straight vertical path.
foreach inst $tiles {
  regexp {u_tile(\d+)$} [$inst getName] -> tile
  for { set row 0 } { $row < 2 } { incr row } {
    for { set ring 0 } { $ring < 3 } { incr ring } {
      for { set bit 0 } { $bit < 8 } { incr bit } {
        set block_bit [expr { 8 * (24 * $row + 3 * $tile + $ring) + $bit }]
        set tile_bit  [expr { 8 * (3 * $row + $ring) + $bit }]
        place_south "in_tower\[$block_bit\]" [pin_centre_x $inst "tw_et\[$tile_bit\]"]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# South: halo towers at the ends
# -----------------------------------------------------------------------------

# Halo rings in end channels
set halo_pitch  0.48
set west_sram   [to_microns [$core xMin]]
set east_sram   [to_microns [$core xMax]]
foreach inst [macros_of "fakeram7_64x256"] {
  set box [$inst getBBox]
  if { [$inst getOrient] == "MY" } {
    set west_sram [expr { max($west_sram, [to_microns [$box xMax]]) }]
  } else {
    set east_sram [expr { min($east_sram, [to_microns [$box xMin]]) }]
  }
}
set west_centre [expr { ($west_sram + [to_microns [[[lindex $tiles 0] getBBox] xMin]]) / 2.0 }]
set east_centre [expr { ($east_sram + [to_microns [[[lindex $tiles end] getBBox] xMax]]) / 2.0 }]

set slot 0
foreach row {0 1} {
  for { set bit 0 } { $bit < 9 } { incr bit } {
    set offset [expr { ($slot - 8.5) * $halo_pitch }]
    place_south "in_halo\[[expr { 18 * $row + $bit }]\]"     [expr { $west_centre + $offset }]
    place_south "in_halo\[[expr { 18 * $row + 9 + $bit }]\]" [expr { $east_centre + $offset }]
    incr slot
  }
}

# -----------------------------------------------------------------------------
# South: clock, reset and word control at the middle
# -----------------------------------------------------------------------------

# Pins in the middle channel
set middle [expr { ($core_left + $core_right) / 2.0 }]

place_south clk      $middle
place_south rst_n    [expr { $middle - 0.96 }]
place_south in_valid [expr { $middle + 0.96 }]
place_south in_first [expr { $middle + 1.92 }]

# -----------------------------------------------------------------------------
# North: result word at the middle
# -----------------------------------------------------------------------------

set result_pins [list res_valid res_first]
for { set bit 0 } { $bit < 64 } { incr bit } {
  lappend result_pins "res_data\[$bit\]"
}

set result_pitch 0.288
set slot 0
foreach name $result_pins {
  set offset [expr { ($slot - ([llength $result_pins] - 1) / 2.0) * $result_pitch }]
  place_north $name [expr { $middle + $offset }]
  incr slot
}

# -----------------------------------------------------------------------------
# West: configuration ring, upper half
# -----------------------------------------------------------------------------

# Ring pins, top down
set ring_pins {}
for { set bit 7 } { $bit >= 0 } { incr bit -1 } {
  lappend ring_pins "ring_dout\[$bit\]"
}
lappend ring_pins ring_done ring_update ring_shift ring_rst_n ring_clk
for { set bit 7 } { $bit >= 0 } { incr bit -1 } {
  lappend ring_pins "ring_din\[$bit\]"
}

set west_pitch 0.48
set y [expr { $core_top - 1.0 }]
foreach name $ring_pins {
  place_west $name $y
  set y [expr { $y - $west_pitch }]
}

# -----------------------------------------------------------------------------
# West: scan, lower half
# -----------------------------------------------------------------------------

# Chain pins in pairs
set chains [llength [get_ports scan_in*]]

set y [expr { $core_bottom + 1.0 }]
place_west scan_en $y
for { set chain 0 } { $chain < $chains } { incr chain } {
  set y [expr { $y + $west_pitch }]
  place_west "scan_in\[$chain\]" $y
  set y [expr { $y + $west_pitch }]
  place_west "scan_out\[$chain\]" $y
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 922 "[llength $unplaced] pins left unplaced, first [lrange $unplaced 0 9]"
}
puts "Top pins: [llength [$block getBTerms]] placed"
