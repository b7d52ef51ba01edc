# ==============================================================================
# Makefile : Cliffside-CTP from RTL to layout, views and checks
# ==============================================================================

# Default goal
.PHONY: all
all:

ALL_TARGETS :=

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_PACKAGE := rtl/ctp_pkg.sv
TILE_RTL    := $(RTL_PACKAGE) rtl/ctp_clock_gate.sv $(sort $(wildcard rtl/ctp_tile*.sv))
TOP_RTL     := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk flow/common/cells.mk

include tools/tools.mk tools/xcheck.mk tools/probes.mk tools/rule.mk tools/handshake.mk
include flow/common/cells.mk
include $(filter-out %/config.mk flow/common/cells.mk,$(sort $(wildcard flow/*/*.mk)))
include checks/checks.mk

# ------------------------------------------------------------------------------
# Macro views
# ------------------------------------------------------------------------------

SRAM_LIBERTY := $(CELL_LIBRARY_DIR)/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth-tile synth-top
synth-tile: build/synth/ctp_tile.v
synth-top: build/synth/ctp.v

build/synth/ctp_tile.v: $(TILE_RTL) constraints/ctp_tile.func.sdc $(SYNTH_INPUTS)
	$(call synthesize,ctp_tile,constraints/ctp_tile.func.sdc,$(TILE_RTL),-reset rst_n)

# Top, tiles as black boxes
build/synth/ctp.v: $(TOP_RTL) constraints/ctp.func.sdc $(SYNTH_INPUTS) $(TILE_VIEW_SS)
	$(call synthesize,ctp,constraints/ctp.func.sdc,$(TOP_RTL),-reset rst_n -reset ring_rst_n \
	    -blackbox ctp_tile -lib $(SRAM_LIBERTY) -lib $(TILE_VIEW_SS))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Tile flow through placement
.PHONY: ci-flow
ci-flow: synth-tile place-tile eq-tile check-tile early-tile

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# $(call picture,DEF,PNG,LEFS)
picture = mkdir -p build/pictures && PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(3)" \
    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl \
    > build/pictures/$(notdir $(2)).log 2>&1

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf build/synth build/tile build/top build/eq build/signoff build/pictures

all: $(ALL_TARGETS)

# ------------------------------------------------------------------------------
# Checks of every landing
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash tests/ci.sh
