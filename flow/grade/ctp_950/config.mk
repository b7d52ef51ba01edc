# ==============================================================================
# config.mk : layout settings of the 950 ps grade block
# ==============================================================================

include flow/ctp/config.mk

export WORK_HOME           = build/grade/top
export SYNTH_NETLIST_FILES = build/grade/synth/ctp.v
export SDC_FILE            = constraints/ctp_950.flow.sdc

# The grade tile with its spares, and its views on sign-off's parasitics
TILE_VIEWS = build/grade/spare_tile

# Chains by clock net, with no chain ending on a synchronizer's first stage
export POST_GLOBAL_PLACE_TCL = flow/grade/global_place.tcl
