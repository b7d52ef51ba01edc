# =============================================================================
# post_cts.tcl : release 1.7 block, SRAM clock feeds moved to their taps
# =============================================================================

source [file join [file dirname [info script]] .. ctp post_cts.tcl]

# -----------------------------------------------------------------------------
# SRAM feeds at their taps
# -----------------------------------------------------------------------------

# The stock stage puts each SRAM's clock feed buffer at the SRAM, fed as
# high up the register tree as the SRAM's lead needs. Where that is a net
# near the root, up to 100 um of wire to the SRAM column hangs on it and
# slows every gated branch below by tens of ps, which put port registers
# past sign-off's 5% of the period from the mean. Each feed buffer moves
# beside the driver of its tap, so that the long wire hangs on its own
# output, and climbs one buffer at a time until the SRAM leads the
# registers by CTP_SRAM_LEAD again.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sram_pin_of { inst } {
  set net [[$inst findITerm Y] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$load getMaster] isBlock] } {
        return $iterm
      }
      set net [[$load findITerm Y] getNet]
    }
  }
  return ""
}

proc beside { inst driver } {
  lassign [$driver getLocation] x y
  $inst setLocation [expr { $x + [[$driver getMaster] getWidth] }] $y
  $inst setPlacementStatus PLACED
}

set block       [ord::get_db_block]
set sram_target [expr { [mean_arrival [register_clock_pins clk]] - $::env(CTP_SRAM_LEAD) }]
foreach inst [$block getInsts] {
  if { ![regexp {^clk_sram_\d+$} [$inst getName]] } {
    continue
  }
  set sram   [sram_pin_of $inst]
  set driver [net_driver [[$inst findITerm A] getNet]]
  if { $sram eq "" || $driver == "NULL" } {
    continue
  }
  set pin [get_pins "[[$sram getInst] getName]/[[$sram getMTerm] getName]"]
  beside $inst $driver
  estimate_parasitics -placement
  set climbs 0
  while { [get_property $pin arrival_max_rise] > $sram_target && $climbs < 8 } {
    set upper [net_driver [[$driver findITerm A] getNet]]
    if { $upper == "NULL" || ![string match BUF* [[$upper getMaster] getName]] || [regexp {^clk_} [$upper getName]] } {
      break
    }
    unset_dont_touch [get_cells [$inst getName]]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [[$driver findITerm A] getNet]
    set_dont_touch [get_cells [$inst getName]]
    set driver $upper
    beside $inst $driver
    estimate_parasitics -placement
    incr climbs
  }
  set pin_net [get_nets -of_objects $pin]
  unset_dont_touch $pin_net
  set pads [pad_to [$inst getName]_tap_pad [list $pin] [list $pin] $sram_target $fine_cell [iterm_centre $sram]]
  set_dont_touch $pin_net
  for { set index 0 } { $index < $pads } { incr index } {
    set_dont_touch [get_cells [$inst getName]_tap_pad_$index]
    set_dont_touch [get_nets [$inst getName]_tap_pad_${index}_net]
  }
  puts [format "SRAM feed %s beside %s after %d climbs and %d pads: %.1f ps, aim %.1f ps" [$inst getName] \
    [$driver getName] $climbs $pads [get_property $pin arrival_max_rise] $sram_target]
}
detailed_placement
estimate_parasitics -placement

set register_sinks [register_clock_pins clk]
set sram_sinks     [macro_clock_pins "fakeram*" clk]
puts [format "Core clock after the SRAM feeds: registers %.1f ps, SRAMs %.1f ps" \
  [mean_arrival $register_sinks] [mean_arrival $sram_sinks]]

# Setup repair again on the moved feeds
repair_timing_helper -setup
detailed_placement
check_placement -verbose
