# ==============================================================================
# config.mk : layout settings of release 1.7's block with spares
# ==============================================================================

include flow/handshake/ctp_1_7/config.mk

# Reports and GDS of the block with spare groups. No layout stage reads this
# file.
export WORK_HOME = build/handshake/spare_top
