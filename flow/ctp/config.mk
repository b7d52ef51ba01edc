# =============================================================================
# config.mk : layout settings for the top level
# =============================================================================

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

include $(TOP_DIR)/../common/config.mk

export DESIGN_NAME     = ctp
export WORK_HOME       = build/top

# -----------------------------------------------------------------------------
# Netlist, constraints and macro views
# -----------------------------------------------------------------------------

# Release 1.1's ECO tile
TILE_VIEWS = build/eco/tile
SRAM_LIB   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export SYNTH_NETLIST_FILES  = build/synth/ctp.v
export SDC_FILE             = constraints/ctp.flow.sdc

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                              $(TILE_VIEWS)/ctp_tile.lef
export ADDITIONAL_LIBS      = $(SRAM_LIB) $(TILE_VIEWS)/ctp_tile_ss.lib

# The SRAM has a typical view only, so both corners read it.
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/ctp_tile_ss.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/ctp_tile_ff.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline gaps (um)
export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export CTP_TILE_CHANNEL    = 5.0
export CTP_SRAM_CHANNEL    = 14.0
export CTP_SRAM_GAP        = 2.16
export CTP_SOUTH_STRIP     = 6.48
export CTP_NORTH_STRIP     = 10.8
export CTP_DIE_MARGIN      = 2.16

# Rows stop 2.7 um from a macro, so the 5 um channels between tiles hold no
# cells.
export MACRO_PLACEMENT_TCL  = $(TOP_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 2.7
export MACRO_ROWS_HALO_Y    = 2.16

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL           = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL      = $(TOP_DIR)/bumps.tcl
export CTP_POWER_SOURCES = $(WORK_HOME)/power_sources.toml

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Signal layers below the mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_repair.tcl

# Scan stitching after placement
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl

# Wire resistance estimates
export LAYER_PARASITICS_FILE = $(TOP_DIR)/wire_rc.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Macro clock pins and trunks
export PRE_CTS_TCL          = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL         = $(TOP_DIR)/post_cts.tcl
export CTP_SDC              = $(SDC_FILE)
export CTP_TILE_VIEW_SLOW   = $(TILE_VIEWS)/ctp_tile_ss.lib

# The tiles' clock pins are reached at 245 ps at SS, so that a tile's
# insertion of up to 350 ps stays within the block's 595 ps.
export CTP_TILE_PIN_ARRIVAL = 245

# The top's registers are clocked 20 ps at SS ahead of the tiles' registers.
# Their routed tree comes out later against the tiles' than the placed
# estimate shows, and trials padded even with the tiles needed 549 to 981
# hold buffers on tile outputs into the median, merge and sums.
export CTP_TILE_LEAD        = 20

# The SRAMs are clocked 60 ps at SS, about 36 ps at FF, ahead of the
# registers, for their inputs' 50 ps hold.
export CTP_SRAM_LEAD        = 60

# The skew bound of 30 ps on the top's registers is a third of the block's
# 100 ps.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
    $(CTS_SKEW_OPTION)
export CLOCK_SKEW_BOUND_PS = 30

# The port budgets follow the built tree, so timing repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired on the global routes, to zero on the flow's hold
# uncertainty. A margin of zero or more also pads paths that barely meet
# hold, so the margin is just under zero.
export HOLD_SLACK_MARGIN = -0.01

# -----------------------------------------------------------------------------
# Routing and GDS
# -----------------------------------------------------------------------------

# Own repair after global routing
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/global_route.tcl

# Antenna repair
export SKIP_ANTENNA_REPAIR          = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Tile GDS, empty SRAMs
export ADDITIONAL_GDS  = $(TILE_VIEWS)/results/asap7/ctp_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram7_64x256

# Thread count
export NUM_CORES = 8
