# =============================================================================
# pre_global_route.tcl : track reserves of the global router
# =============================================================================

# The platform reserves a quarter of every layer's tracks. With a quarter on
# M2 and M3 and 15% above, global routing left 208 tracks over at the south
# strip's tile pins, yet detailed routing of that result finished clean in
# five iterations. The reserves are cut to what detailed routing needs.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
