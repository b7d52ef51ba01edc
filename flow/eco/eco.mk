# ==============================================================================
# eco.mk : release 1.1 as an ECO on the released layouts
# ==============================================================================

# The ECO writes only below build/eco. RELEASE_TILE names the tile folder
# that the block's GDS merge, its 1.1 sign-off, the project's checks and the
# hand-off take, build/eco/tile for release 1.1. Release 1.0 is signed off
# from its tag.
ECO_PATCH    := eco/seed_strict.patch
ECO_SOURCE   := build/eco/src
ECO_SYNTH    := build/eco/synth
ECO_TILE     := build/eco/tile
ECO_TOP      := build/eco/top
RELEASE_TILE ?= $(ECO_TILE)
export RELEASE_TILE

ECO_TILE_RESULTS := $(ECO_TILE)/results/asap7/ctp_tile/base
ECO_TILE_REPORTS := $(ECO_TILE)/reports/asap7/ctp_tile/base
ECO_TOP_RESULTS  := $(ECO_TOP)/results/asap7/ctp/base

RELEASE_TILE_RESULTS := $(RELEASE_TILE)/results/asap7/ctp_tile/base
RELEASE_TILE_LEF     := $(RELEASE_TILE)/ctp_tile.lef
RELEASE_VIEW_SS      := $(RELEASE_TILE)/ctp_tile_ss.lib
RELEASE_VIEW_TT      := $(RELEASE_TILE)/ctp_tile_tt.lib
RELEASE_VIEW_FF      := $(RELEASE_TILE)/ctp_tile_ff.lib
RELEASE_TILE_SYNTH   := $(if $(filter $(ECO_TILE),$(RELEASE_TILE)),$(ECO_SYNTH),build/synth)/ctp_tile.v

ECO_TILE_CONFIG := flow/eco/ctp_tile_eco/config.mk
ECO_TOP_CONFIG  := flow/eco/ctp_eco/config.mk

ALL_TARGETS += eco

.PHONY: eco eco-source eco-tile eco-views eco-top
eco: eco-tile eco-views eco-top

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy holds every tracked file with the patch applied and the cases
# generated again. rsync compares by checksum and keeps no dates, so an
# unchanged file keeps its own, and only what the patch or a source change
# touches is rebuilt.
ECO_SOURCE_SUM := build/eco/source.sha256

.PHONY: eco-force
$(ECO_SOURCE_SUM): eco-force
	@mkdir -p build/eco
	@{ git ls-files -z | xargs -0 sha256sum; } > $(ECO_SOURCE_SUM).new
	@if cmp -s $(ECO_SOURCE_SUM).new $(ECO_SOURCE_SUM); then rm $(ECO_SOURCE_SUM).new; \
	    else mv $(ECO_SOURCE_SUM).new $(ECO_SOURCE_SUM); fi

eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_SOURCE_SUM) $(ECO_PATCH)
	@echo "patched sources in $(ECO_SOURCE)"
	@rm -rf build/eco/stage && mkdir -p build/eco/stage
	@git ls-files -z | xargs -0 cp --parents -t build/eco/stage
	@cd build/eco/stage && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_PATCH)
	@cd build/eco/stage && python3 model/gen_cases.py > $(CURDIR)/build/eco/cases.log
	@mkdir -p $(ECO_SOURCE)
	@rsync -rlp --checksum --delete --exclude /build --exclude /.patched build/eco/stage/ $(ECO_SOURCE)/
	@rm -rf build/eco/stage
	@touch $@

ECO_TILE_RTL := $(addprefix $(ECO_SOURCE)/,$(TILE_RTL))

$(ECO_TILE_RTL): $(ECO_SOURCE)/.patched ;

# ------------------------------------------------------------------------------
# Patched tile netlist and edits
# ------------------------------------------------------------------------------

$(ECO_SYNTH)/ctp_tile.v: $(ECO_TILE_RTL) constraints/ctp_tile.func.sdc $(SYNTH_INPUTS)
	$(call synthesize,ctp_tile,constraints/ctp_tile.func.sdc,$(ECO_TILE_RTL),-reset rst_n,$(ECO_SYNTH))

# The edits turn the released routed netlist into the patched one, with the
# fewest new cells.
$(ECO_TILE)/edits.txt: $(TILE_RESULTS)/6_final.v $(ECO_SYNTH)/ctp_tile.v flow/eco/find_patch.py
	@mkdir -p $(ECO_TILE)
	@echo "patch of the routed tile, report in $(ECO_TILE)/patch.txt"
	@python3 flow/eco/find_patch.py --old $(TILE_RESULTS)/6_final.v --new $(ECO_SYNTH)/ctp_tile.v \
	    --liberty $(call cell_liberty,SS) --hold scan_en=0 --edits $@.new --report $(ECO_TILE)/patch.txt \
	    > $(ECO_TILE)/patch.log 2>&1 || { tail -20 $(ECO_TILE)/patch.log; false; }
	@mv $@.new $@

# ------------------------------------------------------------------------------
# ECO layout of the tile
# ------------------------------------------------------------------------------

ECO_FILL_CELLS := $(foreach tag,$(patsubst %VT,%,$(CELL_VT)),$(addsuffix _ASAP7_75t_$(tag), \
    FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

eco-tile: $(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/6_final.gds

# Edits, placement on fillers, incremental routing and fill on the released
# routed tile, saved as the ECO's routed stage
$(ECO_TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/5_route.sdc $(ECO_TILE)/edits.txt \
    flow/eco/eco_tile.tcl
	@rm -rf $(ECO_TILE)/results $(ECO_TILE)/logs $(ECO_TILE)/reports $(ECO_TILE)/objects
	@mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE_REPORTS)
	@echo "ECO layout of the tile, log in $(ECO_TILE)/eco.log"
	@ECO_ODB=$(TILE_RESULTS)/6_final.odb ECO_EDITS=$(ECO_TILE)/edits.txt ECO_OUT_ODB=$@ \
	    ECO_REPORTS=$(ECO_TILE_REPORTS) ECO_THREADS=4 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 \
	    FILL_CELLS="$(ECO_FILL_CELLS)" $(call layout_session,flow/eco/eco_tile.tcl,$(ECO_TILE)/eco.log)
	@grep "^eco:" $(ECO_TILE)/eco.log
	cp $(TILE_RESULTS)/5_route.sdc $(ECO_TILE_RESULTS)/5_route.sdc

# Final database, extraction and reports as in the release flow
$(ECO_TILE_RESULTS)/6_final.odb $(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/6_final.v &: \
    $(ECO_TILE_RESULTS)/5_route.odb
	$(call layout,$(ECO_TILE_CONFIG),do-finish)

$(ECO_TILE_RESULTS)/6_final.gds: $(ECO_TILE_RESULTS)/6_final.def
	$(call layout,$(ECO_TILE_CONFIG),do-gds)

# The routed ECO tile against the patched RTL, with scan_en at 0
.PHONY: eq-eco-tile
eq-eco-tile: $(ECO_TILE_RESULTS)/6_final.odb $(ECO_SYNTH)/ctp_tile.v
	@mkdir -p build/eco/eq
	$(call layout_netlist,$<,build/eco/eq/ctp_tile_eco.v,scan_out*)
	$(call equivalence,ctp_tile,build/eco/eq/ctp_tile,$(ECO_TILE_RTL),build/eco/eq/ctp_tile_eco.v,clk ring_clk,scan_en: 0,scan_out,,,$(ECO_SYNTH))

# ------------------------------------------------------------------------------
# ECO tile views
# ------------------------------------------------------------------------------

ECO_VIEW_INPUTS := $(ECO_TILE_RESULTS)/6_final.odb flow/ctp_tile/views.tcl $(TILE_SDC) constraints/ctp_tile.func.sdc

eco-views: $(ECO_TILE)/ctp_tile.lef $(ECO_TILE)/ctp_tile_ss.lib $(ECO_TILE)/ctp_tile_tt.lib $(ECO_TILE)/ctp_tile_ff.lib

$(ECO_TILE)/ctp_tile_ss.lib $(ECO_TILE)/ctp_tile.lef &: $(ECO_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),SS,$(ECO_TILE)/ctp_tile_ss.lib,$(ECO_TILE)/ctp_tile.lef)

$(ECO_TILE)/ctp_tile_tt.lib: $(ECO_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),TT,$@,)

$(ECO_TILE)/ctp_tile_ff.lib: $(ECO_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),FF,$@,)

# ------------------------------------------------------------------------------
# Block with the release tile
# ------------------------------------------------------------------------------

# The block's routed database stays as released. Its DEF is copied beside the
# new GDS, and the frozen check's start is the released DEF read into a
# database of its own.
eco-top: $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/start.odb

ECO_START_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TILE_LEF)

$(ECO_TOP)/start.odb: $(TOP_RESULTS)/6_final.def $(TILE_LEF) flow/eco/start_db.tcl
	@mkdir -p $(ECO_TOP)
	@echo "start database $@"
	@START_LEFS="$(ECO_START_LEFS)" START_DEF=$< START_ODB=$@ \
	    openroad -no_splash -exit flow/eco/start_db.tcl > $@.log 2>&1 || { tail -20 $@.log; false; }

$(ECO_TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/logs/asap7/ctp/base
	cp $< $@

# The merge is redone when RELEASE_TILE names another folder.
$(ECO_TOP)/release_tile.txt: eco-force
	@mkdir -p $(ECO_TOP)
	@echo "$(RELEASE_TILE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.def $(RELEASE_TILE_RESULTS)/6_final.gds $(RELEASE_TILE_LEF) \
    $(ECO_TOP)/release_tile.txt
	$(call layout,$(ECO_TOP_CONFIG),do-gds)

.PHONY: clean-eco
clean: clean-eco
clean-eco:
	rm -rf build/eco

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

ECO_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The ECO tile and a close-up, with the new cells and their nets marked, in
# 32 colours
.PHONY: picture-eco-tile
picture-eco-tile: $(ECO_TILE_RESULTS)/6_final.def flow/eco/image.tcl
	@mkdir -p build/pictures
	IMAGE_DEF=$< IMAGE_PNG=$(CURDIR)/runs/$(RUN_DATE)-eco-tile.png IMAGE_CLOSE_PNG=$(CURDIR)/runs/$(RUN_DATE)-eco-close.png \
	    IMAGE_MARK='eco_*' IMAGE_MARK_NETS='eco_*' IMAGE_LEFS="$(ECO_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/eco/image.tcl > build/pictures/eco_tile.log 2>&1
	convert runs/$(RUN_DATE)-eco-tile.png -colors 32 runs/$(RUN_DATE)-eco-tile.png
	convert runs/$(RUN_DATE)-eco-close.png -colors 32 runs/$(RUN_DATE)-eco-close.png
