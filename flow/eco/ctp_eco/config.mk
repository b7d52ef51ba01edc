# ==============================================================================
# config.mk : GDS merge of the block with the ECO tile
# ==============================================================================

include flow/ctp/config.mk

# The block's released database is taken unchanged, and only its GDS is
# merged again, with the tile of RELEASE_TILE.
export WORK_HOME = build/eco/top
TILE_VIEWS       = $(RELEASE_TILE)
