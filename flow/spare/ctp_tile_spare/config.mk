# ==============================================================================
# config.mk : layout settings of the tile with spare groups
# ==============================================================================

include flow/ctp_tile/config.mk

# The spare tile has a folder of its own, so that release 1.1's ECO tile and
# the views that the block was laid out on are never written.
export WORK_HOME = build/spare/tile
