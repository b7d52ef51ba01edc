# ==============================================================================
# config.mk : layout settings of the release 1.5 block
# ==============================================================================

include flow/ctp/config.mk

# Release 1.4's block with the flagged-crossing gate on a spare, reported and
# merged with the spare tile. No layout stage reads this file.
export WORK_HOME = build/spare_eco/top
TILE_VIEWS = build/spare/tile
