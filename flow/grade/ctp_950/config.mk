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

# Setup repair of the placed block with the reset port buffers kept
export POST_DETAIL_PLACE_TCL = flow/handshake/place_repair.tcl

# SRAM clock feeds at their taps, clear of the register tree's upper nets
# (release 1.7)
export POST_CTS_TCL = flow/handshake/post_cts.tcl

# Repair on the global routes with wire estimates from the extraction rules
export POST_GLOBAL_ROUTE_TCL = flow/handshake/global_route.tcl
export CTP_ESTIMATE_HOOK     = tools/estimate_rules.tcl
export ESTIMATE_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules

# Room for the south strip's spare groups, from placement to fill (um)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/handshake/spare_room.tcl
export PRE_FILLCELL_TCL             = flow/handshake/fill.tcl
export CTP_SPARE_ROOM = \
     66.1 5.4    85.1 5.4   104.1 5.4   123.15 5.4   142.2 5.4   161.2 5.4   180.2 5.4   199.2 5.4 \
    218.2 5.4   237.2 5.4   256.2 5.4   275.2 5.4    294.2 5.4   313.2 5.4   332.2 5.4
