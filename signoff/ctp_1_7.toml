# ==============================================================================
# ctp_1_7.toml : block sign-off configuration of release 1.7 at 998 ps
# ==============================================================================

include = ["signoff/ctp.limits.toml", "signoff/ctp.settings.toml", "flow/ctp/power_sources.toml"]
name    = "ctp_1_7"
design  = "designs/ctp_1_7.json"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# Release 1.4's spare tile, which release 1.5 kept, with its views and the
# whole run of its own configuration, which make signoff runs before this one
[[macro]]
name   = "ctp_tile"
report = "build/signoff/ctp_tile/report.json"
lef    = "build/spare/tile/ctp_tile.lef"
gds    = "build/spare/tile/results/asap7/ctp_tile/base/6_final.gds"
lib    = { slow = "build/spare/tile/ctp_tile_ss.lib", typical = "build/spare/tile/ctp_tile_tt.lib", fast = "build/spare/tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Release 1.7's patched copy synthesized and laid out again, with spare groups
[files]
synth = "build/handshake/synth/ctp.v"
def   = "build/handshake/spare_top/results/asap7/ctp/base/6_final.def"
gds   = "build/handshake/spare_top/results/asap7/ctp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen boundary
# ------------------------------------------------------------------------------

# A drop-in part for release 1.5: the block keeps its outline and pins while
# everything inside is laid out again.
[frozen]
start  = "build/spare_eco/top/results/asap7/ctp/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7's block is laid out again inside release 1.5's block boundary (specification, section 22)"

# ------------------------------------------------------------------------------
# Targets (specification, section 22)
# ------------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "shift_setup_slack_ns"
value  = "setup_slack_shift_SS_ns"
min    = 0.0

[[goal]]
figure = "cell_area_um2"
max    = 3870

# Own power on the workload, less the macros' (specification, section 18)
[[goal]]
figure = "own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 4.70
