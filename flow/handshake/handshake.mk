# ==============================================================================
# handshake.mk : release 1.7, update handshake repair
# ==============================================================================

# Release 1.7 repairs the update handshake in the top (specification, section
# 22). The 998 ps block is synthesized from release 1.5's patched copy with
# release 1.7's patch and laid out again on release 1.4's spare tile, inside
# release 1.5's boundary, in build/handshake. The 950 ps grade takes its top
# from the same copy (grade.mk). No stage of release 1.5's chain reads
# anything here.
HANDSHAKE_PATCH             := eco/update_handshake.patch
HANDSHAKE                   := build/handshake
HANDSHAKE_SOURCE            := $(HANDSHAKE)/src
HANDSHAKE_SYNTH             := $(HANDSHAKE)/synth
HANDSHAKE_TOP               := $(HANDSHAKE)/top
HANDSHAKE_TOP_RESULTS       := $(HANDSHAKE_TOP)/results/asap7/ctp/base
HANDSHAKE_TOP_REPORTS       := $(HANDSHAKE_TOP)/reports/asap7/ctp/base
HANDSHAKE_TOP_CONFIG        := flow/handshake/ctp_1_7/config.mk
HANDSHAKE_SPARE_TOP         := $(HANDSHAKE)/spare_top
HANDSHAKE_SPARE_TOP_RESULTS := $(HANDSHAKE_SPARE_TOP)/results/asap7/ctp/base
HANDSHAKE_SPARE_TOP_CONFIG  := flow/handshake/ctp_1_7_spare/config.mk
HANDSHAKE_TOP_SDC           := constraints/ctp.flow.sdc

# Release 1.4's spare tile and its views, as release 1.5 hands them off. The
# folders and patches are spelt out because spare.mk and spare_eco.mk are read
# after this file.
HANDSHAKE_TILE       := build/spare/tile
HANDSHAKE_TILE_LEF   := $(HANDSHAKE_TILE)/ctp_tile.lef
HANDSHAKE_VIEW_SS    := $(HANDSHAKE_TILE)/ctp_tile_ss.lib
HANDSHAKE_VIEW_TT    := $(HANDSHAKE_TILE)/ctp_tile_tt.lib
HANDSHAKE_VIEW_FF    := $(HANDSHAKE_TILE)/ctp_tile_ff.lib
HANDSHAKE_TILE_GDS   := $(HANDSHAKE_TILE)/results/asap7/ctp_tile/base/6_final.gds
HANDSHAKE_TILE_VIEWS := $(HANDSHAKE_TILE_LEF) $(HANDSHAKE_VIEW_SS) $(HANDSHAKE_VIEW_TT) $(HANDSHAKE_VIEW_FF)

ALL_TARGETS += handshake

.PHONY: handshake handshake-source handshake-top
handshake: handshake-top
handshake-top: $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.def $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# Release 1.1's, release 1.5's and release 1.7's patches on a copy of their
# own, with the cases generated again
HANDSHAKE_SOURCE_SUM := $(HANDSHAKE)/source.sha256

ifneq ($(file < $(HANDSHAKE_SOURCE_SUM)),$(ECO_SOURCE_NOW))
.PHONY: $(HANDSHAKE_SOURCE_SUM)
endif

$(HANDSHAKE_SOURCE_SUM):
	@mkdir -p $(HANDSHAKE)
	@echo "$(ECO_SOURCE_NOW)" > $@

handshake-source: $(HANDSHAKE_SOURCE)/.patched

$(HANDSHAKE_SOURCE)/.patched: $(HANDSHAKE_SOURCE_SUM) $(ECO_PATCH) eco/flagged_clusters.patch $(HANDSHAKE_PATCH)
	@echo "patched sources in $(HANDSHAKE_SOURCE)"
	@rm -rf $(HANDSHAKE)/stage && mkdir -p $(HANDSHAKE)/stage
	@git ls-files -z | xargs -0 cp --parents -t $(HANDSHAKE)/stage
	@cd $(HANDSHAKE)/stage && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_PATCH)
	@cd $(HANDSHAKE)/stage && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/flagged_clusters.patch
	@cd $(HANDSHAKE)/stage && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(HANDSHAKE_PATCH)
	@cd $(HANDSHAKE)/stage && python3 model/gen_cases.py > $(CURDIR)/$(HANDSHAKE)/cases.log
	@mkdir -p $(HANDSHAKE_SOURCE)
	@rsync -rlp --checksum --delete --exclude /build --exclude /.patched $(HANDSHAKE)/stage/ $(HANDSHAKE_SOURCE)/
	@rm -rf $(HANDSHAKE)/stage
	@touch $@

HANDSHAKE_TOP_RTL := $(addprefix $(HANDSHAKE_SOURCE)/,$(TOP_RTL))

$(HANDSHAKE_TOP_RTL): | $(HANDSHAKE_SOURCE)/.patched ;

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(HANDSHAKE_SYNTH)/ctp.v: $(HANDSHAKE_TOP_RTL) constraints/ctp.func.sdc $(SYNTH_INPUTS) $(HANDSHAKE_VIEW_SS)
	$(call synthesize,ctp,constraints/ctp.func.sdc,$(HANDSHAKE_TOP_RTL),-reset rst_n -reset ring_rst_n \
	    -blackbox ctp_tile -lib $(SRAM_LIBERTY) -lib $(HANDSHAKE_VIEW_SS),$(HANDSHAKE_SYNTH))

# ------------------------------------------------------------------------------
# Block layout
# ------------------------------------------------------------------------------

$(HANDSHAKE_TOP)/%: THREADS = 8
$(HANDSHAKE_SPARE_TOP)/%: THREADS = 8

HANDSHAKE_FLOORPLAN_INPUTS := $(HANDSHAKE_SYNTH)/ctp.v $(HANDSHAKE_TOP_SDC) constraints/ctp.func.sdc \
    $(HANDSHAKE_TOP_CONFIG) $(TOP_CONFIG) flow/common/config.mk flow/common/cells.mk flow/common/scan_swap.tcl \
    $(HANDSHAKE_TILE_VIEWS) $(addprefix flow/ctp/,grid.tcl floorplan.tcl macro_place.tcl pins.tcl pdn.tcl bumps.tcl wire_rc.tcl)

HANDSHAKE_PLACE_INPUTS := flow/common/scan_stitch.tcl flow/grade/global_place.tcl flow/handshake/global_place.tcl flow/ctp/place_repair.tcl flow/handshake/place_repair.tcl flow/handshake/spare_room.tcl flow/handshake/fill.tcl \
    $(HANDSHAKE_VIEW_SS) $(HANDSHAKE_VIEW_TT) $(HANDSHAKE_VIEW_FF)

.PHONY: place-handshake-top cts-handshake-top grt-handshake-top route-handshake-top
place-handshake-top: $(HANDSHAKE_TOP_RESULTS)/3_place.odb
cts-handshake-top: $(HANDSHAKE_TOP_RESULTS)/4_cts.odb
grt-handshake-top: $(HANDSHAKE_TOP_RESULTS)/5_1_grt.odb
route-handshake-top: $(HANDSHAKE_TOP_RESULTS)/6_final.odb

$(HANDSHAKE_TOP_RESULTS)/2_floorplan.odb: $(call top_stamps,$(HANDSHAKE_FLOORPLAN_INPUTS))
	$(call layout_start,$(HANDSHAKE_TOP_CONFIG),$(HANDSHAKE_TOP_RESULTS),$(HANDSHAKE_SYNTH)/ctp.v,$(HANDSHAKE_TOP_SDC))
	$(call layout,$(HANDSHAKE_TOP_CONFIG),do-floorplan)

$(HANDSHAKE_TOP_RESULTS)/3_place.odb: $(HANDSHAKE_TOP_RESULTS)/2_floorplan.odb $(call top_stamps,$(HANDSHAKE_PLACE_INPUTS))
	$(call layout,$(HANDSHAKE_TOP_CONFIG),do-place)

$(HANDSHAKE_TOP_RESULTS)/4_cts.odb: $(HANDSHAKE_TOP_RESULTS)/3_place.odb $(call top_stamps,$(TOP_CTS_INPUTS) flow/handshake/post_cts.tcl)
	$(call layout,$(HANDSHAKE_TOP_CONFIG),do-cts)

$(HANDSHAKE_TOP_RESULTS)/5_1_grt.odb: $(HANDSHAKE_TOP_RESULTS)/4_cts.odb \
    $(call top_stamps,flow/ctp/pre_global_route.tcl flow/ctp/global_route.tcl flow/handshake/global_route.tcl \
    $(ESTIMATE_RULES_HOOK))
	$(call layout,$(HANDSHAKE_TOP_CONFIG),do-5_1_grt)

$(HANDSHAKE_TOP_RESULTS)/5_4_routed.odb: $(HANDSHAKE_TOP_RESULTS)/5_1_grt.odb
	$(call layout,$(HANDSHAKE_TOP_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@mv $(HANDSHAKE_TOP_RESULTS)/5_route.odb $@

# Hold repair on the extracted routed block, as for release 1.3 (ctp.mk)
HANDSHAKE_HOLD_ECO := $(HANDSHAKE_TOP)/hold_eco

# $(call handshake_hold_slack,CORNER,VIEW)
handshake_hold_slack = ECO_LIBERTY="$(call cell_liberty,$(1)) $(SRAM_LIBERTY) $(2)" \
    ECO_ODB=$< ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
    ECO_SPEF=$(HANDSHAKE_HOLD_ECO)/routed_$(1).spef ECO_SDC=constraints/ctp.hold_eco.sdc \
    ECO_HOLD=$(HANDSHAKE_HOLD_ECO)/hold_$(1).tsv ECO_SETUP=$(HANDSHAKE_HOLD_ECO)/setup_$(1).tsv ECO_HOLD_LIMIT=20 \
    $(call layout_session,flow/ctp/hold_slack.tcl,$(HANDSHAKE_HOLD_ECO)/slack_$(1).log)

$(HANDSHAKE_TOP_RESULTS)/5_route.odb: $(HANDSHAKE_TOP_RESULTS)/5_4_routed.odb \
    $(call top_stamps,flow/ctp/hold_slack.tcl flow/ctp/hold_eco.py flow/ctp/hold_eco.tcl constraints/ctp.hold_eco.sdc)
	@rm -rf $(HANDSHAKE_HOLD_ECO) && mkdir -p $(HANDSHAKE_HOLD_ECO)
	@echo "extracted hold slack of release 1.7's routed block, logs in $(HANDSHAKE_HOLD_ECO)"
	@$(call handshake_hold_slack,FF,$(HANDSHAKE_VIEW_FF))
	@$(call handshake_hold_slack,SS,$(HANDSHAKE_VIEW_SS))
	python3 flow/ctp/hold_eco.py --hold-ff $(HANDSHAKE_HOLD_ECO)/hold_FF.tsv --hold-ss $(HANDSHAKE_HOLD_ECO)/hold_SS.tsv \
	    --setup-ss $(HANDSHAKE_HOLD_ECO)/setup_SS.tsv --edits $(HANDSHAKE_HOLD_ECO)/edits.tsv \
	    --report $(HANDSHAKE_HOLD_ECO)/edits.txt
	@ECO_ODB=$< ECO_EDITS=$(HANDSHAKE_HOLD_ECO)/edits.tsv ECO_OUT_ODB=$@ ECO_REPORTS=$(HANDSHAKE_HOLD_ECO) \
	    ECO_THREADS=$(THREADS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(call layout_session,flow/ctp/hold_eco.tcl,$(HANDSHAKE_HOLD_ECO)/eco.log)
	@grep "^hold eco:" $(HANDSHAKE_HOLD_ECO)/eco.log

$(HANDSHAKE_TOP_RESULTS)/6_final.odb $(HANDSHAKE_TOP_RESULTS)/6_final.def $(HANDSHAKE_TOP_RESULTS)/6_final.v &: \
    $(HANDSHAKE_TOP_RESULTS)/5_route.odb
	$(call layout,$(HANDSHAKE_TOP_CONFIG),do-finish)

$(HANDSHAKE_TOP_RESULTS)/3_place.def: $(HANDSHAKE_TOP_RESULTS)/3_place.odb
	$(call layout_def,$<,$@)

# Placed block timing at SS
.PHONY: timing-handshake-top
timing-handshake-top: $(HANDSHAKE_TOP)/place_timing.rpt
$(HANDSHAKE_TOP)/place_timing.rpt: $(HANDSHAKE_TOP_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_report,$<,$(HANDSHAKE_TOP_SDC),$(SRAM_LIBERTY) $(HANDSHAKE_VIEW_SS),$@)
	@sed -n '/== summary/,/== worst endpoints/p;/== cells/,$$p' $@

# ------------------------------------------------------------------------------
# Block spare groups
# ------------------------------------------------------------------------------

HANDSHAKE_TOP_LEFS    := $(HANDSHAKE_TILE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
HANDSHAKE_TOP_LIBERTY := $(SRAM_LIBERTY) $(HANDSHAKE_VIEW_SS)

$(HANDSHAKE_SPARE_TOP_RESULTS)/5_route.odb: $(HANDSHAKE_TOP_RESULTS)/6_final.odb $(HANDSHAKE_TOP_RESULTS)/6_final.def \
    $(HANDSHAKE_TOP_RESULTS)/5_route.sdc constraints/ctp.func.sdc $(call top_stamps,$(GRADE_SPARE_SCRIPTS))
	@rm -rf $(HANDSHAKE_SPARE_TOP)/results $(HANDSHAKE_SPARE_TOP)/logs $(HANDSHAKE_SPARE_TOP)/reports \
	    $(HANDSHAKE_SPARE_TOP)/objects
	@mkdir -p $(HANDSHAKE_SPARE_TOP_RESULTS)
	$(call spare_stage,$<,$(HANDSHAKE_SPARE_TOP),$(SPARE_TOP_POINTS),$(SPARE_TOP_SEARCH_ROWS),$(SPARE_TOP_SEARCH_UM),$(HANDSHAKE_TOP_LEFS),$@,constraints/ctp.func.sdc,$(HANDSHAKE_TOP_LIBERTY))
	cp $(HANDSHAKE_TOP_RESULTS)/5_route.sdc $(HANDSHAKE_SPARE_TOP_RESULTS)/5_route.sdc

$(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.odb $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.def \
    $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.v &: $(HANDSHAKE_SPARE_TOP_RESULTS)/5_route.odb $(HANDSHAKE_SPARE_TOP_CONFIG)
	$(call layout,$(HANDSHAKE_SPARE_TOP_CONFIG),do-finish)
	@$(call spare_moved,$(HANDSHAKE_TOP_RESULTS)/6_final.def,$(HANDSHAKE_SPARE_TOP),ctp)

$(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.gds: $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.def $(HANDSHAKE_TILE_GDS)
	$(call layout,$(HANDSHAKE_SPARE_TOP_CONFIG),do-gds)

.PHONY: clean-handshake
clean: clean-handshake
clean-handshake:
	rm -rf $(HANDSHAKE)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The routed block against the patched RTL, with scan_en at 0, the tiles and
# SRAMs at their pins. The check takes no path through a link.
HANDSHAKE_MACRO_LIBERTY = $(SRAM_LIBERTY) $(FLAG_BUILD_PATH)/$(patsubst build/%,%,$(HANDSHAKE_TILE))/ctp_tile_ss.lib

.PHONY: eq-handshake-top
eq-handshake-top: $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.odb $(HANDSHAKE_SYNTH)/ctp.v
	@mkdir -p $(HANDSHAKE)/eq
	$(call layout_netlist,$<,$(HANDSHAKE)/eq/ctp_1_7.v,scan_out*)
	$(call equivalence,ctp,$(HANDSHAKE)/eq/ctp,$(HANDSHAKE_TOP_RTL),$(HANDSHAKE)/eq/ctp_1_7.v,clk ring_clk,scan_en: 0,scan_out,$(call reference_libraries,$(HANDSHAKE_MACRO_LIBERTY)),$(HANDSHAKE_MACRO_LIBERTY),$(HANDSHAKE_SYNTH))

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# The checks of checks.mk on release 1.7's block, with release 1.4's spare
# tile and its whole sign-off run
HANDSHAKE_CHECKS := CHECK_STAGE=final CHECK_DIR=build/checks/handshake CHECK_TILE_NAME=ctp_tile \
    CHECK_TOP_NAME=ctp_1_7 CHECK_SDC=ctp CHECK_FLOW_SDC=$(HANDSHAKE_TOP_SDC) CHECK_TILE_CONFIG=$(TILE_CONFIG) \
    CHECK_TOP_CONFIG=$(HANDSHAKE_TOP_CONFIG) CHECK_TILE_CHAINS=$(TILE_REPORTS)/scan_chains.txt \
    CHECK_TOP_CHAINS=$(HANDSHAKE_TOP_REPORTS)/scan_chains.txt CHECK_TOP_SYNTH=$(HANDSHAKE_SYNTH)/ctp.v \
    CHECK_POWER_SOURCES=$(HANDSHAKE_TOP)/power_sources.toml CHECK_TILE_DEF=$(HANDSHAKE_TILE)/results/asap7/ctp_tile/base/6_final.def \
    CHECK_TOP_DEF=$(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.def CHECK_VIEW_SS=$(HANDSHAKE_VIEW_SS) \
    CHECK_VIEW_TT=$(HANDSHAKE_VIEW_TT) CHECK_VIEW_FF=$(HANDSHAKE_VIEW_FF) CHECK_TILE_LEF=$(HANDSHAKE_TILE_LEF) \
    CHECK_TILE_SYNTH=$(ECO_SYNTH)/ctp_tile.v

# Spare groups of the block (specification, section 19)
.PHONY: check-spares-handshake
check-spares-handshake:
	python3 checks/spare_groups.py --level ctp --def $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.def --min-groups 24 \
	    --lef $(HANDSHAKE_TILE_LEF) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The early sign-off of the synthesized block, which reads the spare tile's
# views at every corner
.PHONY: early-handshake-top
early-handshake-top: $(HANDSHAKE_SYNTH)/ctp.v $(HANDSHAKE_TILE_VIEWS)
	signoff run signoff/ctp_1_7.toml --early $<

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The routed block in 32 colours
.PHONY: picture-handshake
picture-handshake: $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.def flow/ctp/image.tcl
	@mkdir -p build/pictures
	IMAGE_DEF=$< IMAGE_PNG=$(CURDIR)/runs/$(RUN_DATE)-handshake-top-route.png IMAGE_LEFS="$(TOP_PICTURE_LEFS)" \
	    IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/ctp/image.tcl > build/pictures/handshake_top_route.log 2>&1
	convert runs/$(RUN_DATE)-handshake-top-route.png -colors 32 runs/$(RUN_DATE)-handshake-top-route.png
