# ==============================================================================
# pre_cts.tcl : clock wire estimate before the tree is built
# ==============================================================================

# The platform prices clock wires at 51 ohm/um, above even M2's 46, but the
# tree is routed on M4 and M5. M5's 19 ohm/um lets the builder use fewer
# levels, which keeps insertion well inside the specification's 350 ps.
set_wire_rc -clock -layer M5
