# ==============================================================================
# port_nets.tcl : nets on the worst paths through each port
# ==============================================================================

foreach lib $::env(PORT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(PORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# The paths that set each port's arcs in the level's timing views: setup and
# hold from each input, clock to output at each output
set nets [dict create]
proc take { paths } {
  global nets
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        dict set nets [get_full_name $net] 1
      }
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count $::env(PORT_PATHS)
foreach port [get_ports -filter "direction == input"] {
  if { [get_full_name $port] in $clock_ports } {
    continue
  }
  foreach delay {max min} {
    take [find_timing_paths -from $port -path_delay $delay -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach delay {max min} {
    take [find_timing_paths -to $port -path_delay $delay -group_path_count $count]
  }
}

set out [open $::env(PORT_OUT) w]
foreach name [lsort [dict keys $nets]] {
  puts $out $name
}
close $out
puts "port nets: [dict size $nets] nets on the worst paths of [llength [get_ports *]] ports"
