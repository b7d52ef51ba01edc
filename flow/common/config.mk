# ==============================================================================
# config.mk : layout settings common to every level
# ==============================================================================

COMMON_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

include $(COMMON_DIR)/cells.mk

export PLATFORM       = asap7
export ASAP7_USE_VT   = $(CELL_VT)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup SS, hold FF
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Scan swap before the grid
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Port buffers, as sign-off requires
export DONT_BUFFER_PORTS      = 0

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan stitching after placement
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/scan_stitch.tcl
