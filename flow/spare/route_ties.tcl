# ==============================================================================
# route_ties.tcl : route the tie nets around held wiring
# ==============================================================================

# Library
set lef_dir $::env(PLATFORM_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if { [info exists ::env(EXTRA_LEFS)] } {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}

# Every net but the tie nets is special here, so the router sees its wiring as
# fixed and routes only the tie nets.
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

# The tracks beside the wires that set the level's port arcs are blocked, so
# that no tie wire runs along them.
set tech   [ord::get_db_tech]
set blocks 0
set handle [open $::env(TIE_BLOCKS)]
while { [gets $handle line] >= 0 } {
  lassign $line layer x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  incr blocks
}
close $handle
puts "route_ties: $blocks tracks beside guarded wires blocked"

set routed_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    lappend routed_nets [$net getName]
  }
}
puts "route_ties: [llength $routed_nets] nets to route"

set_thread_count $::env(ROUTE_THREADS)
set bottom_layer $::env(MIN_ROUTING_LAYER)
set top_layer    $::env(TIE_TOP_LAYER)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer
global_route -guide_file $::env(TIE_REPORTS)/tie_route.guide -verbose

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(TIE_REPORTS)/tie_route_drc.rpt -verbose 1
puts "route_ties: [detailed_route_num_drvs] violations after routing"

# A held wire that passes beside a blocked track breaks spacing with the
# block, which exists only in this session. Every other violation counts.
set violations 0
set ignored    0
set handle [open $::env(TIE_REPORTS)/tie_route_drc.rpt]
while { [gets $handle line] >= 0 } {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  if { [string match "*obstruction:*" $sources] && ![string match "*net:spare_g*" $sources] } {
    incr ignored
  } else {
    incr violations
  }
}
close $handle
puts "route_ties: $violations violations of the tie nets or held wires, $ignored of held wires with blocks only"

write_def $::env(TIE_DEF)
if { $violations > 0 } {
  utl::error FLW 963 "Tie routing: $violations violations left."
}
