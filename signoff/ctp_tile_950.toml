# ==============================================================================
# ctp_tile_950.toml : tile sign-off configuration of the 950 ps grade
# ==============================================================================

include = ["signoff/ctp_tile.limits.toml", "signoff/ctp_tile_950.settings.toml"]
name    = "ctp_tile_950"
design  = "designs/ctp_tile_950.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Release 1.5's patched copy synthesized and laid out again at 950 ps, with
# spare groups
[files]
synth = "build/grade/synth/ctp_tile.v"
def   = "build/grade/spare_tile/results/asap7/ctp_tile/base/6_final.def"
gds   = "build/grade/spare_tile/results/asap7/ctp_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen boundary
# ------------------------------------------------------------------------------

# The grade is a drop-in part, so the tile keeps release 1.5's outline and
# pins while everything inside is laid out again.
[frozen]
start  = "build/spare/tile/results/asap7/ctp_tile/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 950 ps grade is laid out again inside release 1.5's tile boundary (specification, section 21)"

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
