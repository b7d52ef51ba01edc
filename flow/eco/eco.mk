# ==============================================================================
# eco.mk : release 1.1, its ECO tile and its released block
# ==============================================================================

# The ECO writes only below build/eco. RELEASE_TILE names the tile folder
# that the project's checks and the tile's hand-off take, build/eco/tile, on
# which the block is laid out (TOP_TILE in ctp.mk). Release 1.0 is signed off
# from its tag.
ECO_PATCH    := eco/seed_strict.patch
ECO_SOURCE   := build/eco/src
ECO_SYNTH    := build/eco/synth
ECO_TILE     := build/eco/tile
RELEASE_TILE ?= $(ECO_TILE)
export RELEASE_TILE

ECO_TILE_RESULTS := $(ECO_TILE)/results/asap7/ctp_tile/base
ECO_TILE_REPORTS := $(ECO_TILE)/reports/asap7/ctp_tile/base

RELEASE_TILE_RESULTS := $(RELEASE_TILE)/results/asap7/ctp_tile/base
RELEASE_TILE_LEF     := $(RELEASE_TILE)/ctp_tile.lef
RELEASE_VIEW_SS      := $(RELEASE_TILE)/ctp_tile_ss.lib
RELEASE_VIEW_TT      := $(RELEASE_TILE)/ctp_tile_tt.lib
RELEASE_VIEW_FF      := $(RELEASE_TILE)/ctp_tile_ff.lib
RELEASE_TILE_SYNTH   := $(if $(filter $(ECO_TILE),$(RELEASE_TILE)),$(ECO_SYNTH),build/synth)/ctp_tile.v

ECO_TILE_CONFIG := flow/eco/ctp_tile_eco/config.mk

ALL_TARGETS += eco

.PHONY: eco eco-source eco-tile eco-views
eco: eco-tile eco-views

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
# Release 1.1 block
# ------------------------------------------------------------------------------

# Release 1.1's block is the frozen start of the block's layout. It is built
# by the make of its own commit, in an exported copy with its own build
# folder, so that no change of the flow here reaches it. The hash stands for
# the tag, which a clone may lack.
RELEASE_1_1_COMMIT  := 620a78a20c74d6695cf3862123ebc2fe1cd0595b
RELEASE_1_1         := build/release_1_1
RELEASE_1_1_SOURCE  := $(RELEASE_1_1)/src
RELEASE_1_1_RESULTS := $(RELEASE_1_1_SOURCE)/build/top/results/asap7/ctp/base

.PHONY: release-1-1-start
release-1-1-start: $(RELEASE_1_1_RESULTS)/6_final.def $(RELEASE_1_1)/ctp.lef $(RELEASE_1_1)/ctp.pins.csv

# Exported and built afresh only when the commit changes
$(RELEASE_1_1)/commit.txt: eco-force
	@mkdir -p $(RELEASE_1_1)
	@echo "$(RELEASE_1_1_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_1_1_SOURCE)/.exported: $(RELEASE_1_1)/commit.txt
	@echo "release 1.1 sources of commit $(RELEASE_1_1_COMMIT) in $(RELEASE_1_1_SOURCE)"
	@rm -rf $(RELEASE_1_1_SOURCE) && mkdir -p $(RELEASE_1_1_SOURCE)
	@git archive --output=$(RELEASE_1_1)/source.tar $(RELEASE_1_1_COMMIT)
	@tar -x -f $(RELEASE_1_1)/source.tar -C $(RELEASE_1_1_SOURCE) && rm $(RELEASE_1_1)/source.tar
	@touch $@

# Tile and views, then the block, by the copy's own rules. The block's first
# stage reads every tile view but waits only for the abstract, so the views
# are made in a call of their own.
$(RELEASE_1_1_RESULTS)/6_final.def: $(RELEASE_1_1_SOURCE)/.exported
	@echo "release 1.1 tile and block layouts, log in $(RELEASE_1_1)/build.log"
	@{ $(MAKE) --no-print-directory -C $(RELEASE_1_1_SOURCE) tile-views && \
	    $(MAKE) --no-print-directory -C $(RELEASE_1_1_SOURCE) final-top; } \
	    > $(RELEASE_1_1)/build.log 2>&1 || { tail -30 $(RELEASE_1_1)/build.log; false; }

# Abstract and pin order as release 1.1's hand-off writes them, by its own
# scripts. The session reads the flow's extraction and the copy's tile view
# in place of sign-off's parasitics and the ECO tile's view, which the copy
# does not make. The abstract depends on neither, and the session's timing
# view is not used.
$(RELEASE_1_1)/ctp.lef: $(RELEASE_1_1_RESULTS)/6_final.def
	@echo "release 1.1 block abstract $@"
	@VIEW_LIBERTY="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(RELEASE_1_1_SOURCE)/build/tile/ctp_tile_ss.lib" \
	    VIEW_ODB=$(RELEASE_1_1_RESULTS)/6_final.odb VIEW_SPEF=$(RELEASE_1_1_RESULTS)/6_final.spef \
	    VIEW_SDC=$(RELEASE_1_1_SOURCE)/constraints/ctp.func.sdc VIEW_FREE_PORTS=scan_en \
	    VIEW_CORNER=ss VIEW_LIB=$(RELEASE_1_1)/ctp_ss.lib VIEW_LEF=$@ \
	    $(call layout_session,$(RELEASE_1_1_SOURCE)/flow/handoff/views.tcl,$(RELEASE_1_1)/ctp.lef.log)

$(RELEASE_1_1)/ctp.pins.csv: $(RELEASE_1_1)/ctp.lef
	python3 $(RELEASE_1_1_SOURCE)/flow/handoff/pin_order.py --lef $< --macro ctp --out $@

.PHONY: clean-release-1-1
clean: clean-release-1-1
clean-release-1-1:
	rm -rf $(RELEASE_1_1)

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
