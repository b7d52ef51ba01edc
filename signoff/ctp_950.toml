# ==============================================================================
# ctp_950.toml : block sign-off configuration of the 950 ps grade
# ==============================================================================

include = ["signoff/ctp.limits.toml", "signoff/ctp_950.settings.toml", "flow/ctp/power_sources.toml"]
name    = "ctp_950"
design  = "designs/ctp_950.json"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# The grade tile with its spares, its views on sign-off's parasitics, and the
# whole run of its own configuration, which make signoff runs just before
# this one
[[macro]]
name   = "ctp_tile"
report = "build/signoff/ctp_tile_950/report.json"
lef    = "build/grade/spare_tile/ctp_tile.lef"
gds    = "build/grade/spare_tile/results/asap7/ctp_tile/base/6_final.gds"
lib    = { slow = "build/grade/spare_tile/ctp_tile_ss.lib", typical = "build/grade/spare_tile/ctp_tile_tt.lib", fast = "build/grade/spare_tile/ctp_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Release 1.5's patched copy synthesized and laid out again at 950 ps, with
# spare groups
[files]
synth = "build/grade/synth/ctp.v"
def   = "build/grade/spare_top/results/asap7/ctp/base/6_final.def"
gds   = "build/grade/spare_top/results/asap7/ctp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen boundary
# ------------------------------------------------------------------------------

# The grade is a drop-in part, so the block keeps release 1.5's outline and
# pins while everything inside is laid out again.
[frozen]
start  = "build/spare_eco/top/results/asap7/ctp/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 950 ps grade is laid out again inside release 1.5's block boundary (specification, section 21)"

# ------------------------------------------------------------------------------
# Targets (specification, section 21)
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.950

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
max    = 4000

# Block power on the workload at the grade's period
[[goal]]
figure = "power_mw"
max    = 42.0
