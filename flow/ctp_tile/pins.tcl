# ==============================================================================
# pins.tcl : tile pins by interface and edge
# ==============================================================================

set block  [ord::get_db_block]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set die_w  [expr {double([$die xMax]) / $micron}]
set die_h  [expr {double([$die yMax]) / $micron}]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set core_w [expr {double([$core dx]) / $micron}]
set core_h [expr {double([$core dy]) / $micron}]

# Platform pin track grids
set m4_offset 0.012
set m4_pitch  0.048
set m5_offset 0.012
set m5_pitch  0.048

# ------------------------------------------------------------------------------
# Port lists
# ------------------------------------------------------------------------------

# Ports in bit order
proc tile_ports {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        set name [get_name $port]
        set bit [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : -1}]
        lappend found [list $bit $name]
    }
    if {![llength $found]} {
        error "pins: no port matches $pattern"
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc tile_group {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[tile_ports $pattern]
    }
    return $names
}

set south [concat \
    [tile_group {tw_valid tw_first tw_et*}] \
    [tile_group {rst_n cfg_apply ring_shift clk ring_clk scan_en scan_in* scan_out*}] \
    [tile_group {rp_valid rp_first rp_et*}]]

set north [concat \
    [tile_group {row_valid row_sum*}] \
    [tile_group {rgn_valid rgn_sum*}] \
    [tile_group {rho*}] \
    [tile_group {cl_valid cl_data*}]]

# West pins in partner pairs
set west_in  [tile_group {ex_w_in*}]
set west_out [tile_group {ex_w_out*}]
set west {}
foreach in_port $west_in out_port $west_out {
    lappend west $in_port $out_port
}
lappend west {*}[tile_group {ring_din*}]

# East partner names
proc tile_partner {name} {
    string map {ex_w_in ex_e_out ex_w_out ex_e_in ring_din ring_dout} $name
}

# ------------------------------------------------------------------------------
# Free M5 tracks on the north and south edges
# ------------------------------------------------------------------------------

# Tracks clear of the straps
set strap_first [expr {$core_x + $::env(STRAP_OFFSET)}]
set strap_span  [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
set clearance   0.2

proc tile_free_tracks {offset pitch first last strap_first strap_span strap_pitch clearance} {
    set tracks {}
    set start [expr {int(ceil(($first - $offset) / $pitch))}]
    set stop  [expr {int(floor(($last - $offset) / $pitch))}]
    for {set track $start} {$track <= $stop} {incr track} {
        set x [expr {$offset + $track * $pitch}]
        set phase [expr {fmod($x - $strap_first + 100 * $strap_pitch, $strap_pitch)}]
        if {$phase < $strap_span + $clearance || $phase > $strap_pitch - $clearance} {
            continue
        }
        lappend tracks $x
    }
    return $tracks
}

set edge_tracks [tile_free_tracks $m5_offset $m5_pitch [expr {$core_x + 0.5}] [expr {$core_x + $core_w - 0.5}] \
    $strap_first $strap_span $::env(STRAP_PITCH) $clearance]

# Even spread over tracks
proc tile_spread {names tracks} {
    set count [llength $names]
    set slots [llength $tracks]
    if {$count > $slots / 2} {
        error "pins: $count pins for $slots tracks on one edge"
    }
    set placed {}
    for {set index 0} {$index < $count} {incr index} {
        set slot [expr {int(($index + 0.5) * $slots / $count)}]
        lappend placed [lindex $names $index] [lindex $tracks $slot]
    }
    return $placed
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach {name x} [tile_spread $south $edge_tracks] {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}

foreach {name x} [tile_spread $north $edge_tracks] {
    place_pin -pin_name $name -layer M5 -location [list $x $die_h] -force_to_die_boundary
}

# Each east pin sits at the height of its west partner, so that abutted
# tiles join by straight wires across the channel.
set side_pitch [expr {20 * $m4_pitch}]
set side_count [llength $west]
set side_first [expr {$core_y + $core_h / 2 - ($side_count - 1) * $side_pitch / 2}]
set side_first [expr {$m4_offset + round(($side_first - $m4_offset) / $m4_pitch) * $m4_pitch}]

set index 0
foreach name $west {
    set y [expr {$side_first + $index * $side_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [tile_partner $name] -layer M4 -location [list $die_w $y] -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
puts "pins: [llength $south] south, [llength $north] north, $side_count west, $side_count east"
