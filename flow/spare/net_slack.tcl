# ==============================================================================
# net_slack.tcl : worst setup and hold slack through listed nets
# ==============================================================================

foreach lib $::env(SLACK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
set block [ord::get_db_block]

# Parasitics as the flow's final report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLACK_RCX_RULES)
write_spef $::env(SLACK_OUT).spef
read_spef $::env(SLACK_OUT).spef

read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Registers and gates that a clock net reaches through buffers and inverters
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set sinks [concat $sinks [clock_sinks [$output getNet]]]
        }
      }
    } else {
      lappend sinks [$inst getName]
    }
  }
  return [lsort -unique $sinks]
}

proc worst { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set out [open $::env(SLACK_OUT) w]
puts $out "net\tkind\tsetup_ps\thold_ps"
set names [open $::env(SLACK_NETS)]
while { [gets $names name] >= 0 } {
  if { $name eq "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "net_slack: no net $name"
  }
  set slacks {}
  if { [$net getSigType] eq "CLOCK" } {
    set kind clock
    set cells [get_cells [clock_sinks $net]]
    foreach delay {max min} {
      set values {}
      foreach value [list [worst -from $cells -path_delay $delay] [worst -to $cells -path_delay $delay]] {
        if { $value ne "" } {
          lappend values $value
        }
      }
      lappend slacks [expr { [llength $values] ? [format "%.2f" [tcl::mathfunc::min {*}$values]] : "none" }]
    }
  } else {
    set kind data
    foreach delay {max min} {
      set value [worst -through [get_nets $name] -path_delay $delay]
      lappend slacks [expr { $value ne "" ? [format "%.2f" $value] : "none" }]
    }
  }
  puts $out "$name\t$kind\t[join $slacks \t]"
}
close $names
close $out
