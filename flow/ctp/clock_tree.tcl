# =============================================================================
# clock_tree.tcl : clock trunk, padding and arrival procedures
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------

proc to_dbu { microns } {
  return [expr { int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron])) }]
}

# Place a clock buffer
proc clock_buffer { name cell input x y } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 941 "No cell $cell for the clock trunk."
  }
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { [to_dbu $x] - [$master getWidth] / 2 }] [expr { [to_dbu $y] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $output
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Free point clear of macros
proc free_point { x y } {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set x [expr { max($x, [to_microns [$core xMin]] + 1.0) }]
  set y [expr { max($y, [to_microns [$core yMin]] + 0.5) }]
  set y [expr { min($y, [to_microns [$core yMax]] - 0.5) }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x >= [to_microns [$box xMin]] && $x <= [to_microns [$box xMax]] &&
         $y >= [to_microns [$box yMin]] && $y <= [to_microns [$box yMax]] } {
      set x [expr { [to_microns [$box xMax]] + 4.0 }]
    }
  }
  return [list $x $y]
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Detach a macro clock pin
proc detach_clock_pin { inst pin_name } {
  set iterm [$inst findITerm $pin_name]
  set net   [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 942 "[$inst getName]/$pin_name is on no net."
  }
  lappend ::detached_clock_pins [list [$inst getName] $pin_name [$net getName]]
  $iterm disconnect
}

proc detached_pins { pin_name master_pattern } {
  set block [ord::get_db_block]
  set found {}
  foreach entry $::detached_clock_pins {
    lassign $entry inst_name name net_name
    set inst [$block findInst $inst_name]
    if { $name == $pin_name && [string match $master_pattern [[$inst getMaster] getName]] } {
      lappend found [$inst findITerm $name]
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Trunk to the tiles
# -----------------------------------------------------------------------------

# Balanced binary trunk
proc trunk_branch { name net pins y cell } {
  if { [llength $pins] <= 2 } {
    foreach iterm $pins {
      $iterm connect $net
    }
    return
  }
  set half [expr { [llength $pins] / 2 }]
  set index 0
  foreach group [list [lrange $pins 0 [expr { $half - 1 }]] [lrange $pins $half end]] {
    set xs [lmap iterm $group { lindex [iterm_centre $iterm] 0 }]
    set x  [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
    set branch [clock_buffer "${name}_$index" $cell $net $x $y]
    trunk_branch "${name}_$index" $branch $group $y $cell
    incr index
  }
}

proc build_trunk { name net pins y cell } {
  set pins [lsort -command compare_iterm_x $pins]
  set xs   [lmap iterm $pins { lindex [iterm_centre $iterm] 0 }]
  set x    [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set centre [clock_buffer $name $cell $net $x $y]
  trunk_branch $name $centre $pins $y $cell
  return $centre
}

proc compare_iterm_x { a b } {
  return [expr { [lindex [iterm_centre $a] 0] < [lindex [iterm_centre $b] 0] ? -1 : 1 }]
}

# Repeater chain through points
proc repeater_chain { name net points cell } {
  set index 0
  foreach point $points {
    set net [clock_buffer "${name}_$index" $cell $net {*}$point]
    incr index
  }
  return $net
}

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------

proc port_clock_net { port_name } {
  return [[[ord::get_db_block] findBTerm $port_name] getNet]
}

# Root buffer beside a port
proc root_buffer { port_name name cell } {
  set block [ord::get_db_block]
  set port_net [port_clock_net $port_name]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [free_point {*}[iterm_centre [$block findBTerm $port_name]]] x y
  set root [clock_buffer $name $cell $port_net $x $y]
  foreach load $loads {
    set iterm [$block findITerm $load]
    $iterm disconnect
    $iterm connect $root
  }
  return [list $root $loads $x $y]
}

# Ungated path from the port
proc ungated_clock_net { net port_name } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] == $port_name }]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Nearest ungated leaf net
proc nearest_leaf_net { port_name x y } {
  set block [ord::get_db_block]
  set best  NULL
  set best_distance 1e9
  set seen  [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    if { ![ungated_clock_net $net $port_name] } {
      continue
    }
    lassign [iterm_centre $driver] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Macro clock pin on a buffer of its own, fed from the lowest net above the
# nearest ungated leaf from which the pin is reached by the target
proc hang_early { name port_name iterm target } {
  lassign [iterm_centre $iterm] x y
  set leaf [nearest_leaf_net $port_name $x $y]
  if { $leaf == "NULL" } {
    utl::error FLW 947 "No register clock net near [[$iterm getInst] getName]."
  }
  set pin  [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set feed $leaf
  set cell ""
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver NULL
    foreach candidate [$feed getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    if { $cell == "" } {
      set cell [[[$driver getInst] getMaster] getName]
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    set net  [clock_buffer $name $cell $feed $x $y]
    $iterm connect $net
    estimate_parasitics -placement
    if { [get_property $pin arrival_max_rise] <= $target } {
      return $net
    }
    $iterm disconnect
    set inst [[ord::get_db_block] findInst $name]
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  utl::error FLW 948 "[[$iterm getInst] getName] cannot be clocked by $target ps."
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Mean late clock arrival
proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc register_clock_pins { port_name } {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    if { ![string match SDFH* $cell] && ![string match DFF* $cell] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] && [get_name [lindex $clocks 0]] == $port_name } {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins { pattern pin_name } {
  set pins {}
  foreach inst [macros_of $pattern] {
    lappend pins [get_pins "[$inst getName]/$pin_name"]
  }
  return $pins
}

# Insertion from the slow view
proc view_insertion { liberty pin_name slew } {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if { $start < 0 } {
    utl::error FLW 943 "$liberty has no pin $pin_name."
  }
  set end [string first "pin(" $text [expr { $start + 1 }]]
  set group [string range $text $start $end]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(([^)]+)\) \{\s*values\("([^"]+)"\)}]
    if { ![regexp $pattern $group -> template values] } {
      utl::error FLW 944 "$liberty has no $kind at pin $pin_name."
    }
    set values [split [string map {" " ""} $values] ","]
    if { $template == "scalar" } {
      lappend found [lindex $values 0]
      continue
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
    if { ![regexp $pattern $text -> index] } {
      utl::error FLW 946 "$liberty has no slew table $template."
    }
    lappend found [table_value [split [string map {" " ""} $index] ","] $values $slew]
  }
  return [expr { ([lindex $found 0] + [lindex $found 1]) / 2.0 }]
}

# Linear table interpolation
proc table_value { index values at } {
  set last [expr { [llength $index] - 1 }]
  for { set i 0 } { $i < $last } { incr i } {
    if { $at <= [lindex $index [expr { $i + 1 }]] } {
      break
    }
  }
  set i    [expr { min($i, $last - 1) }]
  set x0   [lindex $index $i]
  set x1   [lindex $index [expr { $i + 1 }]]
  set y0   [lindex $values $i]
  set y1   [lindex $values [expr { $i + 1 }]]
  set part [expr { ($at - $x0) / double($x1 - $x0) }]
  return [expr { $y0 + $part * ($y1 - $y0) }]
}

# Mean late rising slew
proc mean_slew { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin slew_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Pads loads up to a target arrival, never past it. The routed tree of the
# top's registers comes out 30 to 70 ps later than the placed estimate, against
# 26 to 28 ps for the tile pins, so a pad that passes the target is taken out.
proc pad_to { name loads sinks target cell point } {
  set count 0
  set now   [mean_arrival $sinks]
  while { $now < $target && $count < 40 } {
    set inst [insert_buffer -load_pins $loads -buffer_cell $cell -location $point \
      -buffer_name "${name}_$count" -net_name "${name}_${count}_net"]
    estimate_parasitics -placement
    set later [mean_arrival $sinks]
    if { $later > $target } {
      remove_buffers [list $inst]
      estimate_parasitics -placement
      break
    }
    set now $later
    incr count
  }
  return $count
}
