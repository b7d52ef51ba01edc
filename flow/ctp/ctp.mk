# =============================================================================
# ctp.mk : top-level layout, GDS and sign-off
# =============================================================================

TOP_CONFIG  := flow/ctp/config.mk
TOP_SDC     := constraints/ctp.flow.sdc
TOP_NETLIST := build/synth/ctp.v
TOP_RESULTS := build/top/results/asap7/ctp/base
TOP_REPORTS := build/top/reports/asap7/ctp/base

# Release 1.1's ECO tile, which eco.mk builds. The folder is spelt out
# because eco.mk is read after this file.
TOP_TILE       := build/eco/tile
TOP_TILE_LEF   := $(TOP_TILE)/ctp_tile.lef
TOP_TILE_LIBS  := $(TOP_TILE)/ctp_tile_ss.lib $(TOP_TILE)/ctp_tile_tt.lib $(TOP_TILE)/ctp_tile_ff.lib
TOP_TILE_GDS   := $(TOP_TILE)/results/asap7/ctp_tile/base/6_final.gds
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIBS)

TOP_MACRO_LIBERTY = $(SRAM_LIBERTY) $(TOP_TILE)/ctp_tile_ss.lib

ALL_TARGETS += gds-top

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp is rewritten only when its input's checksum changes, so a stage
# reruns on content, not on time.
TOP_STAMPS := build/top/stamps
top_stamps = $(addprefix $(TOP_STAMPS)/,$(addsuffix .sha256,$(1)))

$(TOP_STAMPS)/%.sha256: %
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

.PHONY: floorplan-top place-top cts-top grt-top route-top final-top gds-top
floorplan-top: $(TOP_RESULTS)/2_floorplan.def
place-top: $(TOP_RESULTS)/3_place.def
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.def
gds-top: $(TOP_RESULTS)/6_final.gds

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC) constraints/ctp.func.sdc $(TOP_CONFIG) \
    flow/common/config.mk flow/common/cells.mk flow/common/scan_swap.tcl $(TOP_TILE_VIEWS) \
    $(addprefix flow/ctp/,grid.tcl floorplan.tcl macro_place.tcl pins.tcl pdn.tcl bumps.tcl wire_rc.tcl)

TOP_PLACE_INPUTS := flow/common/scan_stitch.tcl flow/ctp/global_place.tcl flow/ctp/place_repair.tcl $(TOP_TILE_LIBS)

TOP_CTS_INPUTS := flow/ctp/clock_tree.tcl flow/ctp/pre_cts.tcl flow/ctp/post_cts.tcl

# Floorplan, macros, pins, grid
$(TOP_RESULTS)/2_floorplan.odb: $(call top_stamps,$(TOP_FLOORPLAN_INPUTS))
	$(call layout_start,$(TOP_CONFIG),$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC))
	$(call layout,$(TOP_CONFIG),do-floorplan)

# Placement, chains, setup repair
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call top_stamps,$(TOP_PLACE_INPUTS))
	$(call layout,$(TOP_CONFIG),do-place)

# Clock trees and repair
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call top_stamps,$(TOP_CTS_INPUTS))
	$(call layout,$(TOP_CONFIG),do-cts)

# Global routing and repair
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call top_stamps,flow/ctp/pre_global_route.tcl flow/ctp/global_route.tcl)
	$(call layout,$(TOP_CONFIG),do-5_1_grt)

# Detailed routing and fill
$(TOP_RESULTS)/5_4_routed.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call layout,$(TOP_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@mv $(TOP_RESULTS)/5_route.odb $@

# Hold misses that the extraction shows get delay cells on the routed top.
# The repair on the global routes cannot see them, because the gated
# registers' clocks sit later against the mean arrival once extracted.
TOP_HOLD_ECO := build/top/hold_eco

# $(call top_hold_slack,CORNER,VIEW): extracted hold and setup slack at one corner
top_hold_slack = ECO_LIBERTY="$(call cell_liberty,$(1)) $(SRAM_LIBERTY) $(2)" \
    ECO_ODB=$< ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_SPEF=$(TOP_HOLD_ECO)/routed_$(1).spef \
    ECO_SDC=constraints/ctp.hold_eco.sdc ECO_HOLD=$(TOP_HOLD_ECO)/hold_$(1).tsv ECO_SETUP=$(TOP_HOLD_ECO)/setup_$(1).tsv ECO_HOLD_LIMIT=20 \
    $(call layout_session,flow/ctp/hold_slack.tcl,$(TOP_HOLD_ECO)/slack_$(1).log)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_4_routed.odb \
    $(call top_stamps,flow/ctp/hold_slack.tcl flow/ctp/hold_eco.py flow/ctp/hold_eco.tcl constraints/ctp.hold_eco.sdc)
	@rm -rf $(TOP_HOLD_ECO) && mkdir -p $(TOP_HOLD_ECO)
	@echo "extracted hold slack of the routed top, logs in $(TOP_HOLD_ECO)"
	@$(call top_hold_slack,FF,$(TOP_TILE)/ctp_tile_ff.lib)
	@$(call top_hold_slack,SS,$(TOP_TILE)/ctp_tile_ss.lib)
	python3 flow/ctp/hold_eco.py --hold-ff $(TOP_HOLD_ECO)/hold_FF.tsv --hold-ss $(TOP_HOLD_ECO)/hold_SS.tsv \
	    --setup-ss $(TOP_HOLD_ECO)/setup_SS.tsv --edits $(TOP_HOLD_ECO)/edits.tsv --report $(TOP_HOLD_ECO)/edits.txt
	@echo "delay cells on the routed top, log in $(TOP_HOLD_ECO)/eco.log"
	@ECO_ODB=$< ECO_EDITS=$(TOP_HOLD_ECO)/edits.tsv ECO_OUT_ODB=$@ ECO_REPORTS=$(TOP_HOLD_ECO) ECO_THREADS=$(THREADS) \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(call layout_session,flow/ctp/hold_eco.tcl,$(TOP_HOLD_ECO)/eco.log)
	@grep "^hold eco:" $(TOP_HOLD_ECO)/eco.log

# Final database and reports
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v &: $(TOP_RESULTS)/5_route.odb
	$(call layout,$(TOP_CONFIG),do-finish)

# GDS with tiles merged
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(call top_stamps,$(TOP_TILE_GDS))
	$(call layout,$(TOP_CONFIG),do-gds)

$(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	$(call layout_def,$<,$@)

# -----------------------------------------------------------------------------
# Supply bumps
# -----------------------------------------------------------------------------

# Refresh committed feed points
.PHONY: power-sources-top
power-sources-top: $(TOP_RESULTS)/2_floorplan.odb
	cp build/top/power_sources.toml flow/ctp/power_sources.toml

# -----------------------------------------------------------------------------
# Reports and checks
# -----------------------------------------------------------------------------

# Placed top timing
.PHONY: timing-top
timing-top: build/top/place_timing.rpt
build/top/place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_report,$<,$(TOP_SDC),$(TOP_MACRO_LIBERTY),$@)
	@sed -n '/== summary/,/== worst endpoints/p;/== cells/,$$p' $@

# Both modes hold the tiles' scan_en pins constant, which the tile views
# cover, so those pins are listed as held on purpose.
.PHONY: constraints-top
constraints-top: export CHECK_HELD_PINS = u_tile*/scan_en
constraints-top: $(TOP_RESULTS)/3_place.odb
	$(call layout_check,$<,constraints/ctp.func.sdc,$(TOP_MACRO_LIBERTY),build/top/check_func.log)
	$(call layout_check,$<,constraints/ctp.shift.sdc,$(TOP_MACRO_LIBERTY),build/top/check_shift.log)

# Placed top floorplan targets
.PHONY: check-top
check-top: $(TOP_RESULTS)/3_place.def constraints-top
	python3 flow/check_floorplan.py --level ctp --def $< --config $(TOP_CONFIG) \
	    --netlist $(TOP_NETLIST) --chains $(TOP_REPORTS)/scan_chains.txt \
	    --lef $(TOP_TILE_LEF) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# Early sign-off on synthesis
.PHONY: early-top
early-top: $(TOP_NETLIST)
	signoff run signoff/ctp.toml --early $<

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# Pictures without the mesh
TOP_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TOP_TILE_LEF)

.PHONY: picture-top picture-route-top
picture-top: build/top/ctp_place.png
picture-route-top: build/top/ctp_route.png

build/top/ctp_place.png: $(TOP_RESULTS)/3_place.def flow/ctp/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(CURDIR)/$@ IMAGE_LEFS="$(TOP_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/ctp/image.tcl > build/top/picture.log 2>&1

# Routed top at lower resolution
build/top/ctp_route.png: $(TOP_RESULTS)/6_final.def flow/ctp/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(CURDIR)/$@ IMAGE_LEFS="$(TOP_PICTURE_LEFS)" IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/ctp/image.tcl > build/top/picture_route.log 2>&1
