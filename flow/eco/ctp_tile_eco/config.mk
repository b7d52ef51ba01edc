# ==============================================================================
# config.mk : layout settings of the ECO tile
# ==============================================================================

include flow/ctp_tile/config.mk

# The ECO tile has a folder of its own, so that the released tile and the
# views that the block was built from are never written.
export WORK_HOME = build/eco/tile
