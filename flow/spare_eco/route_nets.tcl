# ==============================================================================
# route_nets.tcl : route the changed nets around held wiring
# ==============================================================================

# Library
set lef_dir $::env(PLATFORM_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}

# Every other net is special here, so the router sees its wiring as fixed and
# routes only the nets whose connections changed.
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set routed_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    lappend routed_nets [$net getName]
  }
}
set handle [open $::env(ROUTE_NETS)]
set expected [lsort [split [string trim [read $handle]] "\n"]]
close $handle
if { [lsort $routed_nets] ne $expected } {
  utl::error FLW 974 "Net routing: the held DEF leaves [lsort $routed_nets] to route, not $expected."
}
puts "route_nets: [llength $routed_nets] nets to route: [join $routed_nets {, }]"

# The tracks next to the wires of the nets that set the block's port arcs,
# and of every clock net, are blocked on the routing layers, so that no
# changed wire runs along them. In the first stage the flag's wire ran 22 um
# along a clock net of the replay registers on M4, one track away, and made
# that clock 0.9 ps later.
set guarded [dict create]
set handle [open $::env(ROUTE_GUARD)]
while { [gets $handle name] >= 0 } {
  dict set guarded $name 1
}
close $handle

set blocks 0
set layers [lsort -unique [concat $::env(ROUTE_GUARD_LAYERS)]]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" && ![dict exists $guarded [$net getName]] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [lsearch -exact $layers [[$box getTechLayer] getName]] < 0 } {
        continue
      }
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if { $x1 - $x0 >= $y1 - $y0 } {
        foreach step [list $pitch -$pitch] {
          odb::dbObstruction_create $block $layer $x0 [expr { $y0 + $step }] $x1 [expr { $y1 + $step }]
        }
      } else {
        foreach step [list $pitch -$pitch] {
          odb::dbObstruction_create $block $layer [expr { $x0 + $step }] $y0 [expr { $x1 + $step }] $y1
        }
      }
      incr blocks 2
    }
  }
}
puts "route_nets: $blocks tracks beside the wires of clock nets and [dict size $guarded] guarded nets blocked on [join $layers {, }]"

set_thread_count $::env(ROUTE_THREADS)
set bottom_layer $::env(MIN_ROUTING_LAYER)
set top_layer    $::env(ROUTE_TOP_LAYER)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer
global_route -guide_file $::env(ROUTE_REPORTS)/route.guide -verbose

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(ROUTE_REPORTS)/route_drc.rpt -verbose 1
puts "route_nets: [detailed_route_num_drvs] violations after routing"

# A held wire that passes beside a blocked track breaks spacing with the
# block, which exists only in this session. Every other violation counts.
set violations 0
set ignored    0
set handle [open $::env(ROUTE_REPORTS)/route_drc.rpt]
while { [gets $handle line] >= 0 } {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  set routed 0
  foreach name $routed_nets {
    if { [string first "net:$name " "$sources "] >= 0 } {
      set routed 1
    }
  }
  if { [string match "*obstruction:*" $sources] && !$routed } {
    incr ignored
  } else {
    incr violations
  }
}
close $handle
puts "route_nets: $violations violations of the changed nets or held wires, $ignored of held wires with blocks only"

write_def $::env(ROUTE_DEF)
if { $violations > 0 } {
  utl::error FLW 975 "Net routing: $violations violations left."
}
