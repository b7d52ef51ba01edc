# ==============================================================================
# ctp_tile_1_4.toml : tile sign-off configuration of release 1.4
# ==============================================================================

include = ["signoff/ctp_tile.limits.toml", "signoff/ctp_tile.settings.toml"]
name    = "ctp_tile"
design  = "designs/ctp_tile_eco.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Release 1.1's patched RTL and its netlist, laid out as the ECO tile with
# spare groups
[files]
synth = "build/eco/synth/ctp_tile.v"
def   = "build/spare/tile/results/asap7/ctp_tile/base/6_final.def"
gds   = "build/spare/tile/results/asap7/ctp_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# The structure check reports no finding on the spares' tied inputs and open
# outputs, so they need no [[allow]] entry. An entry for spare_g* fails as
# matching no finding (specification, section 19.5).

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Release 1.1's routed ECO tile is the start. Only the spare groups and their
# tie nets are new, on fillers that they replace.
[frozen]
start  = "build/eco/tile/results/asap7/ctp_tile/base/6_final.def"
keep   = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_g*"]
reason = "the spare groups and their tie nets are added on fillers, and no start cell or connection changes (specification, section 19)"

# ------------------------------------------------------------------------------
# Targets (specification, section 19.6)
# ------------------------------------------------------------------------------

# 12 groups of 13 spares and 2 ties
[[goal]]
figure = "cells_added"
min    = 180
max    = 180

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Release 1.1's 9,170 placed cells and the 180 spares and ties, exactly
[[goal]]
figure = "placed_cells"
min    = 9350
max    = 9350

# Release 1.3's setup +44.4 ps and hold +10.6 ps, less 1 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.0434

[[goal]]
figure = "hold_slack_ns"
min    = 0.0096

[[goal]]
figure = "shift_setup_slack_ns"
value  = "setup_slack_shift_SS_ns"
min    = 4.7234
