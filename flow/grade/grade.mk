# ==============================================================================
# grade.mk : 950 ps grade, both levels laid out again
# ==============================================================================

# The grade is laid out from synthesis of the patched copies, with the
# grade's constraints, in build/grade. No stage of release 1.5's chain or of
# release 1.7's 998 ps block reads anything here.
GRADE              := build/grade
GRADE_SYNTH        := $(GRADE)/synth
GRADE_TILE         := $(GRADE)/tile
GRADE_TILE_RESULTS := $(GRADE_TILE)/results/asap7/ctp_tile/base
GRADE_TILE_REPORTS := $(GRADE_TILE)/reports/asap7/ctp_tile/base
GRADE_TILE_CONFIG  := flow/grade/ctp_tile_950/config.mk

GRADE_SPARE_TILE         := $(GRADE)/spare_tile
GRADE_SPARE_TILE_RESULTS := $(GRADE_SPARE_TILE)/results/asap7/ctp_tile/base
GRADE_SPARE_TILE_CONFIG  := flow/grade/ctp_tile_950_spare/config.mk

GRADE_TOP          := $(GRADE)/top
GRADE_TOP_RESULTS  := $(GRADE_TOP)/results/asap7/ctp/base
GRADE_TOP_REPORTS  := $(GRADE_TOP)/reports/asap7/ctp/base
GRADE_TOP_CONFIG   := flow/grade/ctp_950/config.mk

GRADE_SPARE_TOP         := $(GRADE)/spare_top
GRADE_SPARE_TOP_RESULTS := $(GRADE_SPARE_TOP)/results/asap7/ctp/base
GRADE_SPARE_TOP_CONFIG  := flow/grade/ctp_950_spare/config.mk

GRADE_TILE_SDC := constraints/ctp_tile_950.flow.sdc
GRADE_TOP_SDC  := constraints/ctp_950.flow.sdc

# Tile views of the grade, written on sign-off's parasitics of the final tile
GRADE_TILE_LEF     := $(GRADE_SPARE_TILE)/ctp_tile.lef
GRADE_VIEW_SS      := $(GRADE_SPARE_TILE)/ctp_tile_ss.lib
GRADE_VIEW_TT      := $(GRADE_SPARE_TILE)/ctp_tile_tt.lib
GRADE_VIEW_FF      := $(GRADE_SPARE_TILE)/ctp_tile_ff.lib
GRADE_TILE_VIEWS   := $(GRADE_TILE_LEF) $(GRADE_VIEW_SS) $(GRADE_VIEW_TT) $(GRADE_VIEW_FF)
GRADE_TILE_GDS     := $(GRADE_SPARE_TILE_RESULTS)/6_final.gds
GRADE_PARASITICS   := $(GRADE)/tile_parasitics

# Release 1.5's patched copy for the tile, release 1.7's for the top
# (handshake.mk), and the spare stage's scripts, which spare_eco.mk and
# spare.mk define after this file is read. Both copies hold the same tile
# RTL.
GRADE_SOURCE        := build/spare_eco/src
GRADE_TOP_SOURCE    := build/handshake/src
GRADE_TILE_RTL      := $(addprefix $(GRADE_SOURCE)/,$(TILE_RTL))
GRADE_TOP_RTL       := $(addprefix $(GRADE_TOP_SOURCE)/,$(TOP_RTL))
GRADE_SPARE_SCRIPTS := $(addprefix flow/spare/,groups.mk port_nets.tcl busy_tracks.py spare_groups.tcl hold_wires.py \
    route_ties.tcl splice_ties.tcl)

ALL_TARGETS += grade

.PHONY: grade grade-tile grade-top
grade: grade-tile grade-top
grade-tile: $(GRADE_SPARE_TILE_RESULTS)/6_final.def $(GRADE_TILE_GDS) $(GRADE_TILE_VIEWS)
grade-top: $(GRADE_SPARE_TOP_RESULTS)/6_final.def $(GRADE_SPARE_TOP_RESULTS)/6_final.gds

# Stages compare their inputs by content (ctp.mk)
grade_stamps = $(call top_stamps,$(1))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(GRADE_SYNTH)/ctp_tile.v: $(GRADE_TILE_RTL) constraints/ctp_tile_950.func.sdc $(SYNTH_INPUTS)
	$(call synthesize,ctp_tile,constraints/ctp_tile_950.func.sdc,$(GRADE_TILE_RTL),-reset rst_n,$(GRADE_SYNTH))

# The top reads the grade tile's slow view
$(GRADE_SYNTH)/ctp.v: $(GRADE_TOP_RTL) constraints/ctp_950.func.sdc $(SYNTH_INPUTS) $(GRADE_VIEW_SS)
	$(call synthesize,ctp,constraints/ctp_950.func.sdc,$(GRADE_TOP_RTL),-reset rst_n -reset ring_rst_n \
	    -blackbox ctp_tile -lib $(SRAM_LIBERTY) -lib $(GRADE_VIEW_SS),$(GRADE_SYNTH))

# ------------------------------------------------------------------------------
# Tile layout
# ------------------------------------------------------------------------------

$(GRADE_TILE)/%: THREADS = 4
$(GRADE_SPARE_TILE)/%: THREADS = 4

GRADE_TILE_FLOORPLAN_INPUTS := $(GRADE_SYNTH)/ctp_tile.v $(GRADE_TILE_SDC) constraints/ctp_tile_950.func.sdc \
    $(GRADE_TILE_CONFIG) $(TILE_CONFIG) flow/common/config.mk flow/common/cells.mk flow/common/scan_swap.tcl \
    flow/ctp_tile/floorplan.tcl flow/ctp_tile/pins.tcl flow/ctp_tile/pdn.tcl

.PHONY: place-grade-tile cts-grade-tile grt-grade-tile route-grade-tile
place-grade-tile: $(GRADE_TILE_RESULTS)/3_place.odb
cts-grade-tile: $(GRADE_TILE_RESULTS)/4_cts.odb
grt-grade-tile: $(GRADE_TILE_RESULTS)/5_1_grt.odb
route-grade-tile: $(GRADE_TILE_RESULTS)/6_final.odb

$(GRADE_TILE_RESULTS)/2_floorplan.odb: $(call grade_stamps,$(GRADE_TILE_FLOORPLAN_INPUTS))
	$(call layout_start,$(GRADE_TILE_CONFIG),$(GRADE_TILE_RESULTS),$(GRADE_SYNTH)/ctp_tile.v,$(GRADE_TILE_SDC))
	$(call layout,$(GRADE_TILE_CONFIG),do-floorplan)

$(GRADE_TILE_RESULTS)/3_place.odb: $(GRADE_TILE_RESULTS)/2_floorplan.odb $(call grade_stamps,$(TILE_PLACE_INPUTS))
	$(call layout,$(GRADE_TILE_CONFIG),do-place)

$(GRADE_TILE_RESULTS)/4_cts.odb: $(GRADE_TILE_RESULTS)/3_place.odb \
    $(call grade_stamps,flow/ctp_tile/pre_cts.tcl flow/grade/tile_post_cts.tcl)
	$(call layout,$(GRADE_TILE_CONFIG),do-cts)

$(GRADE_TILE_RESULTS)/5_1_grt.odb: $(GRADE_TILE_RESULTS)/4_cts.odb $(call grade_stamps,flow/grade/tile_global_route.tcl)
	$(call layout,$(GRADE_TILE_CONFIG),do-5_1_grt)

$(GRADE_TILE_RESULTS)/5_route.odb: $(GRADE_TILE_RESULTS)/5_1_grt.odb
	$(call layout,$(GRADE_TILE_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(GRADE_TILE_RESULTS)/6_final.odb $(GRADE_TILE_RESULTS)/6_final.def $(GRADE_TILE_RESULTS)/6_final.v &: \
    $(GRADE_TILE_RESULTS)/5_route.odb
	$(call layout,$(GRADE_TILE_CONFIG),do-finish)

$(GRADE_TILE_RESULTS)/3_place.def: $(GRADE_TILE_RESULTS)/3_place.odb
	$(call layout_def,$<,$@)

# Placed tile timing at SS
.PHONY: timing-grade-tile
timing-grade-tile: $(GRADE_TILE)/place_timing.rpt
$(GRADE_TILE)/place_timing.rpt: $(GRADE_TILE_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_report,$<,$(GRADE_TILE_SDC),,$@)
	@sed -n '/== summary/,/== worst endpoints/p;/== cells/,$$p' $@

# ------------------------------------------------------------------------------
# Tile spare groups
# ------------------------------------------------------------------------------

$(GRADE_SPARE_TILE_RESULTS)/5_route.odb: $(GRADE_TILE_RESULTS)/6_final.odb $(GRADE_TILE_RESULTS)/6_final.def \
    $(GRADE_TILE_RESULTS)/5_route.sdc constraints/ctp_tile_950.func.sdc $(call grade_stamps,$(GRADE_SPARE_SCRIPTS))
	@rm -rf $(GRADE_SPARE_TILE)/results $(GRADE_SPARE_TILE)/logs $(GRADE_SPARE_TILE)/reports $(GRADE_SPARE_TILE)/objects
	@mkdir -p $(GRADE_SPARE_TILE_RESULTS)
	$(call spare_stage,$<,$(GRADE_SPARE_TILE),$(SPARE_TILE_POINTS),$(SPARE_TILE_SEARCH_ROWS),$(SPARE_TILE_SEARCH_UM),,$@,constraints/ctp_tile_950.func.sdc,)
	cp $(GRADE_TILE_RESULTS)/5_route.sdc $(GRADE_SPARE_TILE_RESULTS)/5_route.sdc

$(GRADE_SPARE_TILE_RESULTS)/6_final.odb $(GRADE_SPARE_TILE_RESULTS)/6_final.def $(GRADE_SPARE_TILE_RESULTS)/6_final.v &: \
    $(GRADE_SPARE_TILE_RESULTS)/5_route.odb $(GRADE_SPARE_TILE_CONFIG)
	$(call layout,$(GRADE_SPARE_TILE_CONFIG),do-finish)
	@$(call spare_moved,$(GRADE_TILE_RESULTS)/6_final.def,$(GRADE_SPARE_TILE),ctp_tile)

$(GRADE_TILE_GDS): $(GRADE_SPARE_TILE_RESULTS)/6_final.def
	$(call layout,$(GRADE_SPARE_TILE_CONFIG),do-gds)

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

# Sign-off's extraction of the final tile, by its parasitics check alone
$(GRADE_PARASITICS)/parasitics/SS.spef: $(GRADE_SPARE_TILE_RESULTS)/6_final.def $(GRADE_SYNTH)/ctp_tile.v
	@echo "sign-off's parasitics of the grade tile, log in $(GRADE)/tile_parasitics.log"
	@signoff run signoff/ctp_tile_950.toml --only parasitics --out $(GRADE_PARASITICS) \
	    > $(GRADE)/tile_parasitics.log 2>&1 || { tail -20 $(GRADE)/tile_parasitics.log; false; }
	@for corner in SS TT FF; do test -s $(GRADE_PARASITICS)/parasitics/$$corner.spef || \
	    { echo "grade: no $$corner parasitics in $(GRADE_PARASITICS)"; exit 1; }; done

# $(call grade_tile_view,CORNER,LEF): one corner's view in a session of its
# own, from the flow's constraints with scan_en free, so that it covers both
# modes
grade_tile_view = echo "timing view $(GRADE_SPARE_TILE)/ctp_tile_$(1).lib" && \
    VIEW_LIBERTY="$(call cell_liberty,$(call handoff_upper,$(1)))" VIEW_ODB=$(GRADE_SPARE_TILE_RESULTS)/6_final.odb \
    VIEW_SPEF=$(GRADE_PARASITICS)/parasitics/$(call handoff_upper,$(1)).spef VIEW_SDC=$(GRADE_TILE_SDC) VIEW_FREE_PORTS= \
    VIEW_CORNER=$(1) VIEW_LIB=$(GRADE_SPARE_TILE)/ctp_tile_$(1).lib VIEW_LEF=$(2) \
    $(call layout_session,flow/handoff/views.tcl,$(GRADE_SPARE_TILE)/ctp_tile_$(1).lib.log)

GRADE_VIEW_INPUTS := $(GRADE_PARASITICS)/parasitics/SS.spef flow/handoff/views.tcl $(GRADE_TILE_SDC) \
    constraints/ctp_tile_950.func.sdc

$(GRADE_VIEW_SS) $(GRADE_TILE_LEF) &: $(GRADE_VIEW_INPUTS)
	@$(call grade_tile_view,ss,$(GRADE_TILE_LEF))

$(GRADE_VIEW_TT): $(GRADE_VIEW_INPUTS)
	@$(call grade_tile_view,tt,)

$(GRADE_VIEW_FF): $(GRADE_VIEW_INPUTS)
	@$(call grade_tile_view,ff,)

# ------------------------------------------------------------------------------
# Block layout
# ------------------------------------------------------------------------------

$(GRADE_TOP)/%: THREADS = 8
$(GRADE_SPARE_TOP)/%: THREADS = 8

GRADE_TOP_FLOORPLAN_INPUTS := $(GRADE_SYNTH)/ctp.v $(GRADE_TOP_SDC) constraints/ctp_950.func.sdc $(GRADE_TOP_CONFIG) \
    $(TOP_CONFIG) flow/common/config.mk flow/common/cells.mk flow/common/scan_swap.tcl $(GRADE_TILE_VIEWS) \
    $(addprefix flow/ctp/,grid.tcl floorplan.tcl macro_place.tcl pins.tcl pdn.tcl bumps.tcl wire_rc.tcl)

GRADE_TOP_PLACE_INPUTS := flow/common/scan_stitch.tcl flow/grade/global_place.tcl flow/ctp/place_repair.tcl flow/handshake/place_repair.tcl flow/handshake/spare_room.tcl flow/handshake/fill.tcl \
    $(GRADE_VIEW_SS) $(GRADE_VIEW_TT) $(GRADE_VIEW_FF)

.PHONY: place-grade-top cts-grade-top grt-grade-top route-grade-top
place-grade-top: $(GRADE_TOP_RESULTS)/3_place.odb
cts-grade-top: $(GRADE_TOP_RESULTS)/4_cts.odb
grt-grade-top: $(GRADE_TOP_RESULTS)/5_1_grt.odb
route-grade-top: $(GRADE_TOP_RESULTS)/6_final.odb

$(GRADE_TOP_RESULTS)/2_floorplan.odb: $(call grade_stamps,$(GRADE_TOP_FLOORPLAN_INPUTS))
	$(call layout_start,$(GRADE_TOP_CONFIG),$(GRADE_TOP_RESULTS),$(GRADE_SYNTH)/ctp.v,$(GRADE_TOP_SDC))
	$(call layout,$(GRADE_TOP_CONFIG),do-floorplan)

$(GRADE_TOP_RESULTS)/3_place.odb: $(GRADE_TOP_RESULTS)/2_floorplan.odb $(call grade_stamps,$(GRADE_TOP_PLACE_INPUTS))
	$(call layout,$(GRADE_TOP_CONFIG),do-place)

$(GRADE_TOP_RESULTS)/4_cts.odb: $(GRADE_TOP_RESULTS)/3_place.odb $(call grade_stamps,$(TOP_CTS_INPUTS) flow/handshake/post_cts.tcl)
	$(call layout,$(GRADE_TOP_CONFIG),do-cts)

$(GRADE_TOP_RESULTS)/5_1_grt.odb: $(GRADE_TOP_RESULTS)/4_cts.odb \
    $(call grade_stamps,flow/ctp/pre_global_route.tcl flow/ctp/global_route.tcl flow/handshake/global_route.tcl \
    $(ESTIMATE_RULES_HOOK))
	$(call layout,$(GRADE_TOP_CONFIG),do-5_1_grt)

$(GRADE_TOP_RESULTS)/5_4_routed.odb: $(GRADE_TOP_RESULTS)/5_1_grt.odb
	$(call layout,$(GRADE_TOP_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@mv $(GRADE_TOP_RESULTS)/5_route.odb $@

# The top's ring registers after the tiles' at FF, on the extracted routed
# block (ring_balance.tcl), with the clock tree stage's ring lead of 20 ps
GRADE_RING_ECO := $(GRADE_TOP)/ring_eco

$(GRADE_TOP_RESULTS)/5_4_ring.odb: $(GRADE_TOP_RESULTS)/5_4_routed.odb \
    $(call grade_stamps,flow/grade/ring_balance.tcl flow/ctp/clock_tree.tcl flow/ctp/grid.tcl \
    constraints/ctp_950.hold_eco.sdc constraints/ctp_950.func.sdc $(GRADE_VIEW_FF))
	@rm -rf $(GRADE_RING_ECO) && mkdir -p $(GRADE_RING_ECO)
	@echo "ring clock balance of the routed grade block, log in $(GRADE_RING_ECO)"
	@ECO_LIBERTY="$(call cell_liberty,FF) $(SRAM_LIBERTY) $(GRADE_VIEW_FF)" ECO_ODB=$< \
	    ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_SPEF=$(GRADE_RING_ECO)/routed_FF.spef \
	    ECO_ROUTED_SPEF=$(GRADE_RING_ECO)/balanced_FF.spef ECO_SDC=constraints/ctp_950.hold_eco.sdc \
	    RING_TILE_VIEW=$(GRADE_VIEW_FF) RING_PAD_COARSE=BUFx4_ASAP7_75t_L RING_PAD_FINE=BUFx2_ASAP7_75t_L CTP_RING_LEAD=20 \
	    ECO_OUT_ODB=$@ ECO_REPORTS=$(GRADE_RING_ECO) ECO_THREADS=$(THREADS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	    FILL_CELLS="$(ECO_FILL_CELLS)" $(call layout_session,flow/grade/ring_balance.tcl,$(GRADE_RING_ECO)/balance.log)
	@grep "^ring balance:" $(GRADE_RING_ECO)/balance.log

# Hold repair on the extracted routed block, as for release 1.3 (ctp.mk)
GRADE_HOLD_ECO := $(GRADE_TOP)/hold_eco

# $(call grade_hold_slack,CORNER,VIEW)
grade_hold_slack = ECO_LIBERTY="$(call cell_liberty,$(1)) $(SRAM_LIBERTY) $(2)" \
    ECO_ODB=$< ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_SPEF=$(GRADE_HOLD_ECO)/routed_$(1).spef \
    ECO_SDC=constraints/ctp_950.hold_eco.sdc ECO_HOLD=$(GRADE_HOLD_ECO)/hold_$(1).tsv ECO_SETUP=$(GRADE_HOLD_ECO)/setup_$(1).tsv \
    ECO_HOLD_LIMIT=20 $(call layout_session,flow/ctp/hold_slack.tcl,$(GRADE_HOLD_ECO)/slack_$(1).log)

$(GRADE_TOP_RESULTS)/5_route.odb: $(GRADE_TOP_RESULTS)/5_4_ring.odb \
    $(call grade_stamps,flow/ctp/hold_slack.tcl flow/ctp/hold_eco.py flow/ctp/hold_eco.tcl constraints/ctp_950.hold_eco.sdc)
	@rm -rf $(GRADE_HOLD_ECO) && mkdir -p $(GRADE_HOLD_ECO)
	@echo "extracted hold slack of the routed grade block, logs in $(GRADE_HOLD_ECO)"
	@$(call grade_hold_slack,FF,$(GRADE_VIEW_FF))
	@$(call grade_hold_slack,SS,$(GRADE_VIEW_SS))
	python3 flow/ctp/hold_eco.py --hold-ff $(GRADE_HOLD_ECO)/hold_FF.tsv --hold-ss $(GRADE_HOLD_ECO)/hold_SS.tsv \
	    --setup-ss $(GRADE_HOLD_ECO)/setup_SS.tsv --edits $(GRADE_HOLD_ECO)/edits.tsv --report $(GRADE_HOLD_ECO)/edits.txt
	@ECO_ODB=$< ECO_EDITS=$(GRADE_HOLD_ECO)/edits.tsv ECO_OUT_ODB=$@ ECO_REPORTS=$(GRADE_HOLD_ECO) ECO_THREADS=$(THREADS) \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(call layout_session,flow/ctp/hold_eco.tcl,$(GRADE_HOLD_ECO)/eco.log)
	@grep "^hold eco:" $(GRADE_HOLD_ECO)/eco.log

$(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_TOP_RESULTS)/6_final.def $(GRADE_TOP_RESULTS)/6_final.v &: \
    $(GRADE_TOP_RESULTS)/5_route.odb
	$(call layout,$(GRADE_TOP_CONFIG),do-finish)

$(GRADE_TOP_RESULTS)/3_place.def: $(GRADE_TOP_RESULTS)/3_place.odb
	$(call layout_def,$<,$@)

# Placed block timing at SS
.PHONY: timing-grade-top
timing-grade-top: $(GRADE_TOP)/place_timing.rpt
$(GRADE_TOP)/place_timing.rpt: $(GRADE_TOP_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_report,$<,$(GRADE_TOP_SDC),$(SRAM_LIBERTY) $(GRADE_VIEW_SS),$@)
	@sed -n '/== summary/,/== worst endpoints/p;/== cells/,$$p' $@

# ------------------------------------------------------------------------------
# Block spare groups
# ------------------------------------------------------------------------------

GRADE_TOP_LEFS    := $(GRADE_TILE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
GRADE_TOP_LIBERTY := $(SRAM_LIBERTY) $(GRADE_VIEW_SS)

$(GRADE_SPARE_TOP_RESULTS)/5_route.odb: $(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_TOP_RESULTS)/6_final.def \
    $(GRADE_TOP_RESULTS)/5_route.sdc constraints/ctp_950.func.sdc $(call grade_stamps,$(GRADE_SPARE_SCRIPTS))
	@rm -rf $(GRADE_SPARE_TOP)/results $(GRADE_SPARE_TOP)/logs $(GRADE_SPARE_TOP)/reports $(GRADE_SPARE_TOP)/objects
	@mkdir -p $(GRADE_SPARE_TOP_RESULTS)
	$(call spare_stage,$<,$(GRADE_SPARE_TOP),$(SPARE_TOP_POINTS),$(SPARE_TOP_SEARCH_ROWS),$(SPARE_TOP_SEARCH_UM),$(GRADE_TOP_LEFS),$@,constraints/ctp_950.func.sdc,$(GRADE_TOP_LIBERTY))
	cp $(GRADE_TOP_RESULTS)/5_route.sdc $(GRADE_SPARE_TOP_RESULTS)/5_route.sdc

$(GRADE_SPARE_TOP_RESULTS)/6_final.odb $(GRADE_SPARE_TOP_RESULTS)/6_final.def $(GRADE_SPARE_TOP_RESULTS)/6_final.v &: \
    $(GRADE_SPARE_TOP_RESULTS)/5_route.odb $(GRADE_SPARE_TOP_CONFIG)
	$(call layout,$(GRADE_SPARE_TOP_CONFIG),do-finish)
	@$(call spare_moved,$(GRADE_TOP_RESULTS)/6_final.def,$(GRADE_SPARE_TOP),ctp)

$(GRADE_SPARE_TOP_RESULTS)/6_final.gds: $(GRADE_SPARE_TOP_RESULTS)/6_final.def $(GRADE_TILE_GDS)
	$(call layout,$(GRADE_SPARE_TOP_CONFIG),do-gds)

.PHONY: clean-grade
clean: clean-grade
clean-grade:
	rm -rf $(GRADE)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Both routed levels against the patched RTL, with scan_en at 0, the block's
# tiles and SRAMs at their pins. The check takes no path through a link.
GRADE_MACRO_LIBERTY = $(SRAM_LIBERTY) $(FLAG_BUILD_PATH)/grade/spare_tile/ctp_tile_ss.lib

.PHONY: eq-grade-tile eq-grade-top
eq-grade-tile: $(GRADE_SPARE_TILE_RESULTS)/6_final.odb $(GRADE_SYNTH)/ctp_tile.v
	@mkdir -p $(GRADE)/eq
	$(call layout_netlist,$<,$(GRADE)/eq/ctp_tile_950.v,scan_out*)
	$(call equivalence,ctp_tile,$(GRADE)/eq/ctp_tile,$(GRADE_TILE_RTL),$(GRADE)/eq/ctp_tile_950.v,clk ring_clk,scan_en: 0,scan_out,,,$(GRADE_SYNTH))

eq-grade-top: $(GRADE_SPARE_TOP_RESULTS)/6_final.odb $(GRADE_SYNTH)/ctp.v
	@mkdir -p $(GRADE)/eq
	$(call layout_netlist,$<,$(GRADE)/eq/ctp_950.v,scan_out*)
	$(call equivalence,ctp,$(GRADE)/eq/ctp,$(GRADE_TOP_RTL),$(GRADE)/eq/ctp_950.v,clk ring_clk,scan_en: 0,scan_out,$(call reference_libraries,$(GRADE_MACRO_LIBERTY)),$(GRADE_MACRO_LIBERTY),$(GRADE_SYNTH))

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# The checks of checks.mk on the grade: its sign-off runs, constraints,
# layouts and views
GRADE_CHECKS := CHECK_STAGE=final CHECK_DIR=build/checks/grade CHECK_TILE_NAME=ctp_tile_950 CHECK_TOP_NAME=ctp_950 \
    CHECK_SDC=ctp_950 CHECK_FLOW_SDC=$(GRADE_TOP_SDC) CHECK_TILE_CONFIG=$(GRADE_TILE_CONFIG) \
    CHECK_TOP_CONFIG=$(GRADE_TOP_CONFIG) CHECK_TILE_CHAINS=$(GRADE_TILE_REPORTS)/scan_chains.txt \
    CHECK_TOP_CHAINS=$(GRADE_TOP_REPORTS)/scan_chains.txt CHECK_TOP_SYNTH=$(GRADE_SYNTH)/ctp.v \
    CHECK_POWER_SOURCES=$(GRADE_TOP)/power_sources.toml CHECK_TILE_DEF=$(GRADE_SPARE_TILE_RESULTS)/6_final.def \
    CHECK_TOP_DEF=$(GRADE_SPARE_TOP_RESULTS)/6_final.def CHECK_VIEW_SS=$(GRADE_VIEW_SS) CHECK_VIEW_TT=$(GRADE_VIEW_TT) \
    CHECK_VIEW_FF=$(GRADE_VIEW_FF) CHECK_TILE_LEF=$(GRADE_TILE_LEF) CHECK_TILE_SYNTH=$(GRADE_SYNTH)/ctp_tile.v

# Spare groups of both grade levels (specification, section 19)
.PHONY: check-spares-grade
check-spares-grade:
	python3 checks/spare_groups.py --level ctp_tile --def $(GRADE_SPARE_TILE_RESULTS)/6_final.def --groups 12
	python3 checks/spare_groups.py --level ctp --def $(GRADE_SPARE_TOP_RESULTS)/6_final.def --min-groups 24 \
	    --lef $(GRADE_TILE_LEF) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The grade tile through placement, the placed netlist against the patched
# RTL and the early sign-off, then the early sign-off of the grade top's
# synthesized netlist, which needs the grade tile's views
.PHONY: ci-grade-tile eq-grade-place early-grade-tile early-grade-top
ci-grade-tile: place-grade-tile eq-grade-place early-grade-tile

eq-grade-place: $(GRADE_TILE_RESULTS)/3_place.odb $(GRADE_SYNTH)/ctp_tile.v
	@mkdir -p $(GRADE)/eq
	$(call layout_netlist,$<,$(GRADE)/eq/ctp_tile_950_place.v,scan_out*)
	$(call equivalence,ctp_tile,$(GRADE)/eq/ctp_tile_place,$(GRADE_TILE_RTL),$(GRADE)/eq/ctp_tile_950_place.v,clk ring_clk,scan_en: 0,scan_out,,,$(GRADE_SYNTH))

early-grade-tile: $(GRADE_TILE_RESULTS)/3_place.def
	signoff run signoff/ctp_tile_950.toml --early $<

# The early run reads the tile's views at every corner
early-grade-top: $(GRADE_SYNTH)/ctp.v $(GRADE_TILE_VIEWS)
	signoff run signoff/ctp_950.toml --early $<

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

GRADE_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(GRADE_TILE_LEF)

# Both routed grade levels in 32 colours
.PHONY: picture-grade
picture-grade: $(GRADE_SPARE_TILE_RESULTS)/6_final.def $(GRADE_SPARE_TOP_RESULTS)/6_final.def flow/common/picture.tcl \
    flow/ctp/image.tcl
	$(call picture,$(GRADE_SPARE_TILE_RESULTS)/6_final.def,runs/$(RUN_DATE)-grade-tile-route.png,)
	IMAGE_DEF=$(GRADE_SPARE_TOP_RESULTS)/6_final.def IMAGE_PNG=$(CURDIR)/runs/$(RUN_DATE)-grade-top-route.png \
	    IMAGE_LEFS="$(GRADE_PICTURE_LEFS)" IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/ctp/image.tcl > build/pictures/grade_top_route.log 2>&1
	$(foreach picture,grade-tile-route grade-top-route,convert runs/$(RUN_DATE)-$(picture).png -colors 32 \
	    runs/$(RUN_DATE)-$(picture).png && ) true
