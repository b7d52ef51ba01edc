# ==============================================================================
# ctp.toml : block function checks and early sign-off
# ==============================================================================

# This configuration names no layout. It serves only the function checks of
# the block on the sources without the ECO patch (release 1.0's seed rule and
# testbench) and the early sign-off of the synthesized top. The block's layout
# on the ECO tile is judged by signoff/ctp_1_3.toml.

# The locked limits, the settings of every release, and the supply bump feed
# points that the power grid step writes (flow/ctp/bumps.tcl)
include = ["signoff/ctp.limits.toml", "signoff/ctp.settings.toml", "flow/ctp/power_sources.toml"]
design  = "designs/ctp.json"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# Release 1.0's tile views, which the top's synthesis reads, so that the early
# sign-off times the paths into and out of each tile
[[macro]]
name = "ctp_tile"
lef  = "build/tile/ctp_tile.lef"
lib  = { slow = "build/tile/ctp_tile_ss.lib", typical = "build/tile/ctp_tile_tt.lib", fast = "build/tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/ctp.v"
