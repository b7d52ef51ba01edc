# ==============================================================================
# ctp_eco.toml : block sign-off configuration of release 1.1
# ==============================================================================

include = ["signoff/ctp.limits.toml", "signoff/ctp.settings.toml", "flow/ctp/power_sources.toml"]
name    = "ctp"
design  = "designs/ctp_eco.json"

# The release tile folder, which make passes as RELEASE_TILE
[vars]
tile = "build/eco/tile"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# The ECO tile, with its abstract and one timing view a corner
[[macro]]
name = "ctp_tile"
lef  = "$tile/ctp_tile.lef"
gds  = "$tile/results/asap7/ctp_tile/base/6_final.gds"
lib  = { slow = "$tile/ctp_tile_ss.lib", typical = "$tile/ctp_tile_tt.lib", fast = "$tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The released block netlist and routed database, with the GDS merged again
[files]
synth = "build/synth/ctp.v"
def   = "build/eco/top/results/asap7/ctp/base/6_final.def"
gds   = "build/eco/top/results/asap7/ctp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The block's database does not change. The final layout is the released DEF,
# copied beside the new GDS, and the start is that DEF read into a database of
# its own, since a check against the final layout itself cannot run.
[frozen]
start  = "build/eco/top/start.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# Nothing of the block changes (specification, section 16.4)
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

[[goal]]
figure = "nets_rerouted"
max    = 0
