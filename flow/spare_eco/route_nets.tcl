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

# The tracks beside the wires that set the block's port arcs are blocked, so
# that no changed wire runs along them.
set blocks 0
set handle [open $::env(ROUTE_BLOCKS)]
while { [gets $handle line] >= 0 } {
  lassign $line layer x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  incr blocks
}
close $handle
puts "route_nets: $blocks tracks beside guarded wires blocked"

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
