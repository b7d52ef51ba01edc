# ==============================================================================
# ctp_1_4.toml : block sign-off configuration of release 1.4
# ==============================================================================

include = ["signoff/ctp.limits.toml", "signoff/ctp.settings.toml", "flow/ctp/power_sources.toml"]
name    = "ctp_1_4"
design  = "designs/ctp_eco.json"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# The spare tile, with its abstract and one timing view a corner
[[macro]]
name = "ctp_tile"
lef  = "build/spare/tile/ctp_tile.lef"
gds  = "build/spare/tile/results/asap7/ctp_tile/base/6_final.gds"
lib  = { slow = "build/spare/tile/ctp_tile_ss.lib", typical = "build/spare/tile/ctp_tile_tt.lib", fast = "build/spare/tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Release 1.3's block with spare groups
[files]
synth = "build/synth/ctp.v"
def   = "build/spare/top/results/asap7/ctp/base/6_final.def"
gds   = "build/spare/top/results/asap7/ctp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# The structure check reports no finding on the spares' tied inputs and open
# outputs, so they need no [[allow]] entry. An entry for spare_g* fails as
# matching no finding (specification, section 19.5).

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Release 1.3's routed block is the start. Only the spare groups and their
# tie nets are new, on fillers that they replace.
[frozen]
start  = "build/top/results/asap7/ctp/base/6_final.def"
keep   = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_g*"]
reason = "the spare groups and their tie nets are added on fillers, and no start cell or connection changes (specification, section 19)"

# ------------------------------------------------------------------------------
# Targets (specification, section 19.6)
# ------------------------------------------------------------------------------

# At least 24 groups of 13 spares and 2 ties
[[goal]]
figure = "cells_added"
min    = 360

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Release 1.3's 24,401 placed cells and the spares and ties, exactly
[[goal]]
figure = "placed_cells_of_release_1_3"
value  = "placed_cells - cells_added"
min    = 24401
max    = 24401

[[goal]]
figure = "cell_area_um2"
max    = 3870

# Release 1.3's setup +20.7 ps, hold +2.5 ps and shift setup +4,478.4 ps,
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
# 1.3's 4.412 mW and under the 4.70 mW of release 1.3's target
[[goal]]
figure = "own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 4.432
