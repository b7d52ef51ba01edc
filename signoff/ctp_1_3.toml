# ==============================================================================
# ctp_1_3.toml : block sign-off configuration of release 1.3
# ==============================================================================

include = ["signoff/ctp.limits.toml", "signoff/ctp.settings.toml", "flow/ctp/power_sources.toml"]
name    = "ctp_1_3"
design  = "designs/ctp_eco.json"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# The ECO tile of release 1.1, with its abstract and one timing view a corner,
# and the whole run of its own configuration, which make signoff runs just
# before this one
[[macro]]
name   = "ctp_tile"
report = "build/signoff/ctp_tile_1_1/report.json"
lef    = "build/eco/tile/ctp_tile.lef"
gds    = "build/eco/tile/results/asap7/ctp_tile/base/6_final.gds"
lib    = { slow = "build/eco/tile/ctp_tile_ss.lib", typical = "build/eco/tile/ctp_tile_tt.lib", fast = "build/eco/tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The top synthesized again and laid out on the ECO tile
[files]
synth = "build/synth/ctp.v"
def   = "build/top/results/asap7/ctp/base/6_final.def"
gds   = "build/top/results/asap7/ctp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Release 1.2's routed block, built from its own commit, is the start. The
# logic, clock tree and chains are made again, so only the block's boundary
# is kept.
[frozen]
start = "build/release_1_2/src/build/top/results/asap7/ctp/base/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Placed cells of the top (specification, section 18)
[[goal]]
figure = "placed_cells"
max    = 24700

# Cell area of the top (specification, section 18)
[[goal]]
figure = "cell_area_um2"
max    = 3870

# Own power on the workload, less the macros' (specification, section 18)
[[goal]]
figure = "own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 4.70
