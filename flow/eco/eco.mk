# ==============================================================================
# eco.mk : ECO tile of release 1.1 and release 1.2's block
# ==============================================================================

# The ECO writes only below build/eco. The block is laid out on the ECO tile
# (TOP_TILE in ctp.mk). RELEASE_TILE names the tile folder that the project's
# checks and the tile's hand-off take: release 1.4's spare tile, which
# spare.mk builds from the ECO tile. Release 1.0 is signed off from its commit.
ECO_PATCH    := eco/seed_strict.patch
ECO_SOURCE   := build/eco/src
ECO_SYNTH    := build/eco/synth
ECO_TILE     := build/eco/tile
RELEASE_TILE ?= build/spare/tile
export RELEASE_TILE

ECO_TILE_RESULTS := $(ECO_TILE)/results/asap7/ctp_tile/base
ECO_TILE_REPORTS := $(ECO_TILE)/reports/asap7/ctp_tile/base

RELEASE_TILE_RESULTS := $(RELEASE_TILE)/results/asap7/ctp_tile/base
RELEASE_TILE_LEF     := $(RELEASE_TILE)/ctp_tile.lef
RELEASE_VIEW_SS      := $(RELEASE_TILE)/ctp_tile_ss.lib
RELEASE_VIEW_TT      := $(RELEASE_TILE)/ctp_tile_tt.lib
RELEASE_VIEW_FF      := $(RELEASE_TILE)/ctp_tile_ff.lib
RELEASE_TILE_SYNTH   := $(if $(filter build/tile,$(RELEASE_TILE)),build/synth,$(ECO_SYNTH))/ctp_tile.v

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
# The sum is compared while the makefile is read, so that make -n lists the
# copy only when it would be made again.
ECO_SOURCE_SUM := build/eco/source.sha256
ECO_SOURCE_NOW := $(shell git ls-files -z | xargs -0 sha256sum | sha256sum | cut -d ' ' -f 1)

ifneq ($(file < $(ECO_SOURCE_SUM)),$(ECO_SOURCE_NOW))
.PHONY: $(ECO_SOURCE_SUM)
endif

$(ECO_SOURCE_SUM):
	@mkdir -p build/eco
	@echo "$(ECO_SOURCE_NOW)" > $@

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

# The copy only orders the sources: each keeps the date of its last change,
# so make -n lists the tile's synthesis only when a source changed.
$(ECO_TILE_RTL): | $(ECO_SOURCE)/.patched ;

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
# Release 1.2 block
# ------------------------------------------------------------------------------

# Release 1.2's routed block is the frozen start of the block's layout. It is
# built by the make of its own commit, in an exported copy with its own build
# folder, so that no change of the flow here reaches it. The commit is named
# by its hash, since a clone holds no tags.
RELEASE_1_2_COMMIT  := cc7b6bae354010fd05e41e3379edb8d1cb9baa1d
RELEASE_1_2         := build/release_1_2
RELEASE_1_2_SOURCE  := $(RELEASE_1_2)/src
RELEASE_1_2_RESULTS := $(RELEASE_1_2_SOURCE)/build/top/results/asap7/ctp/base

.PHONY: release-1-2-start release-1-2-tile-sources
release-1-2-start: $(RELEASE_1_2_RESULTS)/6_final.def $(RELEASE_1_2)/ctp.lef $(RELEASE_1_2)/ctp.pins.csv

# Exported afresh only when the commit changes. The stamp is compared while
# the makefile is read, so that make -n lists the block only when it would
# be built.
ifneq ($(file < $(RELEASE_1_2)/commit.txt),$(RELEASE_1_2_COMMIT))
.PHONY: $(RELEASE_1_2)/commit.txt
endif

$(RELEASE_1_2)/commit.txt:
	@mkdir -p $(RELEASE_1_2)
	@echo "$(RELEASE_1_2_COMMIT)" > $@

$(RELEASE_1_2_SOURCE)/.exported: $(RELEASE_1_2)/commit.txt
	@echo "release 1.2 sources of commit $(RELEASE_1_2_COMMIT) in $(RELEASE_1_2_SOURCE)"
	@rm -rf $(RELEASE_1_2_SOURCE) && mkdir -p $(RELEASE_1_2_SOURCE)
	@git archive --output=$(RELEASE_1_2)/source.tar $(RELEASE_1_2_COMMIT)
	@tar -x -f $(RELEASE_1_2)/source.tar -C $(RELEASE_1_2_SOURCE) && rm $(RELEASE_1_2)/source.tar
	@touch $@

# ------------------------------------------------------------------------------
# Tiles of release 1.2
# ------------------------------------------------------------------------------

# The copy's make can't build the ECO tile, whose patched sources are listed
# by git, so the block is built on the tiles in build here: release 1.0's
# tile, whose slow view the top's synthesis reads, and the ECO tile. They
# stand for the copy's own only while every source and script that the
# rules of both tiles read is the same file in both.
RELEASE_1_2_TILE_FOLDERS := build/tile $(ECO_TILE)
RELEASE_1_2_TILE_SOURCES := $(RTL_PACKAGE) rtl/ctp_clock_gate.sv rtl/ctp_tile*.sv constraints/ctp_tile.* \
    tools/synth.tcl tools/tools.mk flow/common/* flow/ctp_tile/* flow/eco/ctp_tile_eco/* \
    flow/eco/eco_tile.tcl flow/eco/find_patch.py $(ECO_PATCH)

# Tile products that the top's rules take: release 1.0's slow view, and the
# ECO tile's views and GDS. The copy's make gets -o for each of them and for
# the rest of both tiles' views and final layouts, so it never remakes one.
RELEASE_1_2_TILE_VIEWS := $(TILE_VIEW_SS) $(ECO_TILE)/ctp_tile.lef $(ECO_TILE)/ctp_tile_ss.lib \
    $(ECO_TILE)/ctp_tile_tt.lib $(ECO_TILE)/ctp_tile_ff.lib $(ECO_TILE_RESULTS)/6_final.gds
RELEASE_1_2_TILES := $(sort $(RELEASE_1_2_TILE_VIEWS) $(TILE_LEF) $(TILE_VIEW_TT) $(TILE_VIEW_FF) \
    $(foreach results,$(TILE_RESULTS) $(ECO_TILE_RESULTS),$(addprefix $(results)/,6_final.odb 6_final.def 6_final.v 6_final.gds)))
RELEASE_1_2_KEEP := $(addprefix -o ,$(RELEASE_1_2_TILES))

# Same tile sources
release-1-2-tile-sources: $(RELEASE_1_2_SOURCE)/.exported
	@sha256sum $(RELEASE_1_2_TILE_SOURCES) 2>/dev/null | sort -k 2 > $(RELEASE_1_2)/tile_sources.main.sha256
	@cd $(RELEASE_1_2_SOURCE) && sha256sum $(RELEASE_1_2_TILE_SOURCES) 2>/dev/null | sort -k 2 \
	    > $(CURDIR)/$(RELEASE_1_2)/tile_sources.release_1_2.sha256
	@test -s $(RELEASE_1_2)/tile_sources.main.sha256
	@differing=$$(diff $(RELEASE_1_2)/tile_sources.main.sha256 $(RELEASE_1_2)/tile_sources.release_1_2.sha256 | \
	    sed -n 's/^[<>] [0-9a-f]*  //p' | sort -u); \
	    test -z "$$differing" || { echo "release 1.2: these tile sources differ from commit $(RELEASE_1_2_COMMIT)," \
	    "so the tiles in build are not release 1.2's and its block is not built:"; echo "$$differing" | sed 's/^/  /'; exit 1; }
	@echo "release 1.2: $$(wc -l < $(RELEASE_1_2)/tile_sources.main.sha256) tile sources equal to its commit's"

# ------------------------------------------------------------------------------
# Block of release 1.2
# ------------------------------------------------------------------------------

# The copy's make, with -o for every tile product. Variables set on this
# make's command line are dropped and THREADS is taken out of the
# environment, so the copy keeps its own settings and thread count. The call
# stands in a variable, so that make -n here prints it and does not run it.
release_1_2_make = env -u THREADS $(MAKE) --no-print-directory -C $(RELEASE_1_2_SOURCE) $(RELEASE_1_2_KEEP)

$(RELEASE_1_2_RESULTS)/6_final.def: MAKEOVERRIDES :=

# The tiles are linked into the copy's build folder. A dry run of the copy's
# make lists the targets that it would remake, and a tile product among them
# stops the build.
$(RELEASE_1_2_RESULTS)/6_final.def: $(RELEASE_1_2_SOURCE)/.exported $(RELEASE_1_2_TILE_VIEWS) | release-1-2-tile-sources
	@mkdir -p $(RELEASE_1_2_SOURCE)/build/eco
	@$(foreach folder,$(RELEASE_1_2_TILE_FOLDERS),ln -srfn $(folder) $(RELEASE_1_2_SOURCE)/$(folder) && ) true
	@$(release_1_2_make) -n --debug=b final-top > $(RELEASE_1_2)/plan.log 2>&1 || \
	    { tail -30 $(RELEASE_1_2)/plan.log; false; }
	@sed -n "s/^ *Must remake target '\(.*\)'\.$$/\1/p" $(RELEASE_1_2)/plan.log > $(RELEASE_1_2)/plan.txt
	@tiles=$$(grep -E '^build/(tile|eco)/|^build/synth/ctp_tile' $(RELEASE_1_2)/plan.txt); \
	    test -z "$$tiles" || { echo "release 1.2: the copy's make would remake tile products:"; \
	    echo "$$tiles" | sed 's/^/  /'; exit 1; }
	@echo "release 1.2: the copy's make remakes $$(wc -l < $(RELEASE_1_2)/plan.txt) targets, none of a tile"
	@echo "release 1.2 block layout, log in $(RELEASE_1_2)/build.log"
	@$(release_1_2_make) final-top > $(RELEASE_1_2)/build.log 2>&1 || { tail -30 $(RELEASE_1_2)/build.log; false; }

# Abstract and pin order as release 1.2's hand-off writes them, by its own
# scripts. The session reads the flow's extraction in place of sign-off's
# parasitics. The abstract depends on neither, and the session's timing view
# is not used.
$(RELEASE_1_2)/ctp.lef: $(RELEASE_1_2_RESULTS)/6_final.def
	@echo "release 1.2 block abstract $@"
	@VIEW_LIBERTY="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(RELEASE_1_2_SOURCE)/$(ECO_TILE)/ctp_tile_ss.lib" \
	    VIEW_ODB=$(RELEASE_1_2_RESULTS)/6_final.odb VIEW_SPEF=$(RELEASE_1_2_RESULTS)/6_final.spef \
	    VIEW_SDC=$(RELEASE_1_2_SOURCE)/constraints/ctp.func.sdc VIEW_FREE_PORTS=scan_en \
	    VIEW_CORNER=ss VIEW_LIB=$(RELEASE_1_2)/ctp_ss.lib VIEW_LEF=$@ \
	    $(call layout_session,$(RELEASE_1_2_SOURCE)/flow/handoff/views.tcl,$(RELEASE_1_2)/ctp.lef.log)

$(RELEASE_1_2)/ctp.pins.csv: $(RELEASE_1_2)/ctp.lef
	python3 $(RELEASE_1_2_SOURCE)/flow/handoff/pin_order.py --lef $< --macro ctp --out $@

.PHONY: clean-release-1-2
clean: clean-release-1-2
clean-release-1-2:
	rm -rf $(RELEASE_1_2)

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
