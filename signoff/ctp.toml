# ==============================================================================
# ctp.toml : block sign-off configuration of release 1.0
# ==============================================================================

# The locked limits, the settings of every release, and the supply bump feed
# points that the power grid step writes (flow/ctp/bumps.tcl)
include = ["signoff/ctp.limits.toml", "signoff/ctp.settings.toml", "flow/ctp/power_sources.toml"]
design  = "designs/ctp.json"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# Hardened tile, with its abstract and one timing view a corner
[[macro]]
name = "ctp_tile"
lef  = "build/tile/ctp_tile.lef"
gds  = "build/tile/results/asap7/ctp_tile/base/6_final.gds"
lib  = { slow = "build/tile/ctp_tile_ss.lib", typical = "build/tile/ctp_tile_tt.lib", fast = "build/tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/ctp.v"
def   = "build/top/results/asap7/ctp/base/6_final.def"
gds   = "build/top/results/asap7/ctp/base/6_final.gds"
