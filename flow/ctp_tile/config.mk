# ==============================================================================
# config.mk : layout settings of the tile
# ==============================================================================

TILE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

include $(TILE_DIR)/../common/config.mk

export DESIGN_NAME         = ctp_tile
export WORK_HOME           = build/tile
export SYNTH_NETLIST_FILES = build/synth/ctp_tile.v
export SDC_FILE            = constraints/ctp_tile.flow.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is frozen with the RTL at 58% of the routed tile's final cell
# area (run 2026-12-19-tile-route: 9,144 cells, 1,424.1 um2 without fill and
# taps). The tile stands taller than wide so that the row of eight keeps the
# block long and low.
export PRE_FLOORPLAN_TCL    = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(TILE_DIR)/pins.tcl
export TILE_FINAL_CELL_AREA = 1424.1
export TILE_UTILIZATION     = 58
export TILE_ASPECT         = 2.6
export TILE_MARGIN         = 1.08

# Routing layers and M5 straps
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5
export PDN_TCL             = $(TILE_DIR)/pdn.tcl
export STRAP_WIDTH         = 0.12
export STRAP_SPACING       = 0.072
export STRAP_PITCH         = 5.4
export STRAP_OFFSET        = 1.2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY       = 0.66

# Scan chains and enable tree
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/global_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock wire estimate
export PRE_CTS_TCL = $(TILE_DIR)/pre_cts.tcl

# The skew bound is half the tile's 80 ps, which leaves the rest to routing.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
    $(CTS_SKEW_OPTION)
export CLOCK_SKEW_BOUND_PS = 40

# The port budgets follow the built tree, so timing repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_DIR)/post_cts.tcl
export TILE_SDC               = $(SDC_FILE)

# Hold is repaired 10 ps past zero at both corners, since a tile's hold can
# read several ps worse in flat timing of the block than alone.
export HOLD_SLACK_MARGIN      = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Antenna repair
export SKIP_ANTENNA_REPAIR          = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
