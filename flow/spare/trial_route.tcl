# ==============================================================================
# trial_route.tcl : tie nets routed with the flow's router alone
# ==============================================================================

# The trial routes the placed groups' tie nets incrementally in the full
# database, as release 1.1's ECO did, so that the neighbours which the router
# moves can be counted against the held route of the stage.
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]

# The tie nets are taken off their pins and put back, so that the
# incremental global route sees them as changed.
set pins {}
foreach net [$block getNets] {
  if { ![string match spare_g* [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend pins $iterm $net
  }
}
foreach {iterm net} $pins {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TIE_TOP_LAYER)
global_route -start_incremental
foreach {iterm net} $pins {
  $iterm connect $net
}
foreach {iterm net} $pins {
  [$iterm getInst] setDoNotTouch 1
}
global_route -end_incremental

set_thread_count $::env(TRIAL_THREADS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(TRIAL_OUT)/trial_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(TRIAL_OUT)/trial.odb
write_def $::env(TRIAL_OUT)/trial.def
