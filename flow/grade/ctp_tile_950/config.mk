# ==============================================================================
# config.mk : layout settings of the 950 ps grade tile
# ==============================================================================

include flow/ctp_tile/config.mk

export WORK_HOME           = build/grade/tile
export SYNTH_NETLIST_FILES = build/grade/synth/ctp_tile.v
export SDC_FILE            = constraints/ctp_tile_950.flow.sdc

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The tile has about 7 um2 to give, so setup repair after the tree and on
# the global routes stops at 60.5% of the core as the repair counts it,
# with taps and rows' ends, about 1,447 um2 of cells and taps. The spare
# groups then take 0.6 points, which leaves the final cells within
# 58 +/- 1%.
export GRADE_MAX_UTILIZATION = 60.5
export GRADE_FLOP_FLAVOURS   = SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_SL

export POST_CTS_TCL            = flow/grade/tile_post_cts.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = flow/grade/tile_global_route.tcl
