# ==============================================================================
# ctp_tile_eco.toml : tile sign-off configuration of release 1.1
# ==============================================================================

include = ["signoff/ctp_tile.limits.toml", "signoff/ctp_tile.settings.toml"]
name    = "ctp_tile_1_1"
design  = "designs/ctp_tile_eco.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The patched RTL's netlist and the ECO tile
[files]
synth = "build/eco/synth/ctp_tile.v"
def   = "build/eco/tile/results/asap7/ctp_tile/base/6_final.def"
gds   = "build/eco/tile/results/asap7/ctp_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The released routed tile is the start. Its logic changes, so the netlist is
# not kept. The fillers that the new cells replace are not counted as cells.
[frozen]
start = "build/tile/results/asap7/ctp_tile/base/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# One AND2 for each of the six seed compares, and nothing removed, resized or
# moved (specification, section 16.4)
[[goal]]
figure = "cells_added"
max    = 6

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 13 nets whose pins change, and the 5 neighbours that the trial
# incremental route moved
[[goal]]
figure = "nets_rerouted"
max    = 18
