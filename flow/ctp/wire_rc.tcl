# =============================================================================
# wire_rc.tcl : wire estimates of the top, clock wires on M5
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, close to M1. The top's clock
# trunks and tree run on M4 to M6, so they are estimated at M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# The platform leaves the mesh layers without resistance, which stops the
# drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
