# ==============================================================================
# config.mk : layout settings of the 950 ps grade block with spares
# ==============================================================================

include flow/grade/ctp_950/config.mk

# Reports and GDS of the grade block with spare groups. No layout stage reads
# this file.
export WORK_HOME = build/grade/spare_top
