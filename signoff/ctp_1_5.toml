# ==============================================================================
# ctp_1_5.toml : block sign-off configuration of release 1.5
# ==============================================================================

include = ["signoff/ctp.limits.toml", "signoff/ctp.settings.toml", "flow/ctp/power_sources.toml"]
name    = "ctp"
design  = "designs/ctp_spare_eco.json"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# Release 1.4's spare tile, with its abstract and one timing view a corner
[[macro]]
name = "ctp_tile"
lef  = "build/spare/tile/ctp_tile.lef"
gds  = "build/spare/tile/results/asap7/ctp_tile/base/6_final.gds"
lib  = { slow = "build/spare/tile/ctp_tile_ss.lib", typical = "build/spare/tile/ctp_tile_tt.lib", fast = "build/spare/tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Release 1.5's patched top synthesized again, and release 1.4's routed block
# with the flagged-crossing gate on a spare
[files]
synth = "build/spare_eco/synth/ctp.v"
def   = "build/spare_eco/top/results/asap7/ctp/base/6_final.def"
gds   = "build/spare_eco/top/results/asap7/ctp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Release 1.4's routed spare block is the start. The change moves the pins of
# one spare from its tie net to the functional nets, so the netlist and the
# logic change, while every cell stays in its place and M5 and above, with
# V4 and above, stay as they were.
[frozen]
start  = "build/spare/top/results/asap7/ctp/base/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a change of function in metal and vias alone, on a spare of release 1.4 (specification, section 20)"

# ------------------------------------------------------------------------------
# Targets (specification, section 20.5)
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The valid net, the inverted flag, the spare's tie net and the gated net
[[goal]]
figure = "nets_rerouted"
max    = 10

# Release 1.4's 24,871 placed cells, exactly
[[goal]]
figure = "placed_cells"
min    = 24871
max    = 24871

[[goal]]
figure = "cell_area_um2"
max    = 3870

# Release 1.4's setup +20.7 ps, hold +2.5 ps and shift setup +4,478.4 ps,
# less 1 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.0197

[[goal]]
figure = "hold_slack_ns"
min    = 0.0015

[[goal]]
figure = "shift_setup_slack_ns"
value  = "setup_slack_shift_SS_ns"
min    = 4.4774

# Own power on the workload, less the macros', within 0.02 mW of release
# 1.4's 4.4125 mW
[[goal]]
figure = "own_power_mw"
value  = "power_mw - macro_power_mw"
min    = 4.3925
max    = 4.4325
