# ==============================================================================
# flag_gate.tcl : flagged-crossing gate on a spare of the routed block
# ==============================================================================

read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc find_inst { name } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 971 "Flag gate: no instance $name."
  }
  return $inst
}

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    utl::error FLW 972 "Flag gate: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape."
  }
  return [list $x $y]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# Layers and vias of a net's wiring
proc wire_layers { net } {
  set layers {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      dict incr layers [$via getName]
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  return $layers
}

# A net may be routed again only if its wiring lies on the layers that the
# change may use, since every other layer is frozen.
proc rerouteable { net } {
  set outside {}
  foreach layer [dict keys [wire_layers $net]] {
    if { [lsearch -exact $::env(GATE_LAYERS) $layer] < 0 } {
      lappend outside $layer
    }
  }
  return $outside
}

proc um { value } {
  global dbu
  format %.3f [expr { double($value) / $dbu }]
}

# ------------------------------------------------------------------------------
# Gate point
# ------------------------------------------------------------------------------

# The register of the top slot's valid bit takes each winner at the shift,
# and the word 0 register holds the flag. Synthesis keeps register polarity,
# so the valid register's D net is the winner's valid bit, and the word 0
# register's QN net is the inverted flag.
set valid_register [find_inst $::env(GATE_VALID_REGISTER)]
set flag_register  [find_inst $::env(GATE_FLAG_REGISTER)]

set load_pin  [$valid_register findITerm D]
set valid_net [$load_pin getNet]
set load_at   [pin_location $load_pin]

# Nets of the inverted flag: the QN net and the outputs of the buffers that
# repeat it
set flag_nets [list [[$flag_register findITerm QN] getNet]]
for { set index 0 } { $index < [llength $flag_nets] } { incr index } {
  foreach iterm [[lindex $flag_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match {BUF*} [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend flag_nets [$output getNet]
      }
    }
  }
}
puts "flag gate: valid net [$valid_net getName] at [um [lindex $load_at 0]] [um [lindex $load_at 1]] um"
puts "flag gate: inverted flag on [join [lmap net $flag_nets { $net getName }] {, }]"

# ------------------------------------------------------------------------------
# Spare
# ------------------------------------------------------------------------------

# The free spare of the gate's cell nearest the load pin. A free spare has its
# output open and every input on its row's tie net.
proc free_spare { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && ([$iterm getNet] == "NULL" || ![string match {spare_g*_low_*} [[$iterm getNet] getName]]) } {
      return 0
    }
  }
  return 1
}

set spare    ""
set best     ""
set pattern  "spare_g*_$::env(GATE_CELL)_*"
foreach inst [$block getInsts] {
  if { ![string match $pattern [$inst getName]] || ![free_spare $inst] } {
    continue
  }
  set length [distance [pin_location [$inst findITerm Y]] $load_at]
  if { $best eq "" || $length < $best } {
    set spare $inst
    set best  $length
  }
}
if { $spare eq "" } {
  utl::error FLW 973 "Flag gate: no free spare $pattern."
}
set spare_at [pin_location [$spare findITerm Y]]

# The inverted flag is taken from the net with a pin nearest the spare, of
# those whose wiring lies on the change's layers
set flag_net ""
set flag_at  ""
set best     ""
foreach net $flag_nets {
  set outside [rerouteable $net]
  if { [llength $outside] > 0 } {
    puts "flag gate: [$net getName] not taken, its wiring uses [join [lsort $outside] {, }]"
    continue
  }
  foreach iterm [$net getITerms] {
    set length [distance [pin_location $iterm] $spare_at]
    if { $best eq "" || $length < $best } {
      set flag_net $net
      set flag_at  [pin_location $iterm]
      set best     $length
    }
  }
}
if { $flag_net eq "" } {
  utl::error FLW 976 "Flag gate: no net of the inverted flag lies on $::env(GATE_LAYERS) alone."
}
puts "flag gate: spare [$spare getName] ([[$spare getMaster] getName]), [um [distance $spare_at $load_at]] um from the load pin"
puts "flag gate: inverted flag from [$flag_net getName], [um $best] um from the spare"

# ------------------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------------------

# A tap far from the gate is carried by free spare buffers, each within the
# reach of the one before, so that no changed net is longer than the reach:
# a single buffer over the whole distance breaks the slew limit. Each next
# buffer is the one nearest the gate.
set reach     [expr { round($::env(GATE_REPEAT_UM) * [$block getDbUnitsPerMicron]) }]
set repeaters {}
set from      $flag_at
while { [distance $from $spare_at] > $reach } {
  set next ""
  set best ""
  foreach inst [$block getInsts] {
    if { ![string match "spare_g*_$::env(GATE_REPEATER)_*" [$inst getName]] || ![free_spare $inst]
         || [lsearch -exact $repeaters $inst] >= 0 } {
      continue
    }
    set at [pin_location [$inst findITerm A]]
    set left [distance [pin_location [$inst findITerm Y]] $spare_at]
    if { [distance $from $at] > $reach || $left >= [distance $from $spare_at] } {
      continue
    }
    if { $best eq "" || $left < $best } {
      set next $inst
      set best $left
    }
  }
  if { $next eq "" } {
    utl::error FLW 978 "Flag gate: no free $::env(GATE_REPEATER) within $::env(GATE_REPEAT_UM) um of [um [lindex $from 0]] [um [lindex $from 1]] um."
  }
  puts "flag gate: repeater [$next getName], [um [distance $from [pin_location [$next findITerm A]]]] um from the one before"
  lappend repeaters $next
  set from [pin_location [$next findITerm Y]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# The spares and their tie nets are dont_touch against the resizer. A spare
# keeps it once used.
proc take_spare { inst } {
  set tie_net [[$inst findITerm A] getNet]
  set outside [rerouteable $tie_net]
  if { [llength $outside] > 0 } {
    utl::error FLW 977 "Flag gate: [$tie_net getName] cannot be routed again, its wiring uses [join [lsort $outside] {, }]."
  }
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
    }
  }
  return $tie_net
}

proc new_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set outside [rerouteable $valid_net]
if { [llength $outside] > 0 } {
  utl::error FLW 977 "Flag gate: [$valid_net getName] cannot be routed again, its wiring uses [join [lsort $outside] {, }]."
}

set changed [list $valid_net $flag_net]
set driven  $flag_net
set index   0
foreach repeater $repeaters {
  lappend changed [take_spare $repeater]
  [$repeater findITerm A] connect $driven
  set driven [new_net $::env(GATE_FLAG_NET)_[incr index]]
  [$repeater findITerm Y] connect $driven
  lappend changed $driven
}

lappend changed [take_spare $spare]
[$spare findITerm A] connect $valid_net
[$spare findITerm B] connect $driven

$load_pin disconnect
set gated_net [new_net $::env(GATE_NET)]
[$spare findITerm Y] connect $gated_net
$load_pin connect $gated_net
lappend changed $gated_net

foreach inst [concat $repeaters [list $spare]] {
  $inst setDoNotTouch 1
}

# Only the nets whose connections changed lose their wires, and only they are
# routed again.
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  $net setDoNotTouch [string match {spare_g*_low_*} [$net getName]]
}

set handle [open $::env(GATE_NETS) w]
foreach net $changed {
  puts $handle [$net getName]
}
close $handle

set handle [open $::env(GATE_REPORT) w]
puts $handle "role\tname\tcell\tx_um\ty_um"
set roles [list gate $spare]
foreach repeater $repeaters {
  lappend roles repeater $repeater
}
foreach {role inst} $roles {
  set at [pin_location [$inst findITerm Y]]
  puts $handle "$role\t[$inst getName]\t[[$inst getMaster] getName]\t[um [lindex $at 0]]\t[um [lindex $at 1]]"
}
puts $handle "load\t[$valid_register getName]/D\t[[$valid_register getMaster] getName]\t[um [lindex $load_at 0]]\t[um [lindex $load_at 1]]"
puts $handle "tap\t[$flag_net getName]\t\t[um [lindex $flag_at 0]]\t[um [lindex $flag_at 1]]"
close $handle

puts "flag gate: nets to route [join [lmap net $changed { $net getName }] {, }]"
write_db $::env(GATE_OUT_ODB)
