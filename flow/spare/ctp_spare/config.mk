# ==============================================================================
# config.mk : layout settings of the block with spare groups
# ==============================================================================

include flow/ctp/config.mk

# Release 1.3's block with spare groups, reported and merged with the spare
# tile. The block's layout stages never read this file.
export WORK_HOME = build/spare/top
TILE_VIEWS = build/spare/tile
