# ==============================================================================
# ctp_tile.toml : tile sign-off configuration of release 1.0
# ==============================================================================

include = ["signoff/ctp_tile.limits.toml", "signoff/ctp_tile.settings.toml"]
design  = "designs/ctp_tile.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/ctp_tile.v"
def   = "build/tile/results/asap7/ctp_tile/base/6_final.def"
gds   = "build/tile/results/asap7/ctp_tile/base/6_final.gds"
