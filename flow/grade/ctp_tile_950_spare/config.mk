# ==============================================================================
# config.mk : layout settings of the 950 ps grade tile with spares
# ==============================================================================

include flow/grade/ctp_tile_950/config.mk

# Reports and GDS of the grade tile with spare groups. No layout stage reads
# this file.
export WORK_HOME = build/grade/spare_tile
