# ==============================================================================
# ctp_tile.mk : tile layout, views and checks
# ==============================================================================

TILE_CONFIG  := flow/ctp_tile/config.mk
TILE_SDC     := constraints/ctp_tile.flow.sdc
TILE_RESULTS := build/tile/results/asap7/ctp_tile/base
TILE_REPORTS := build/tile/reports/asap7/ctp_tile/base

TILE_VIEW_SS := build/tile/ctp_tile_ss.lib
TILE_VIEW_TT := build/tile/ctp_tile_tt.lib
TILE_VIEW_FF := build/tile/ctp_tile_ff.lib
TILE_LEF     := build/tile/ctp_tile.lef

ALL_TARGETS += gds-tile tile-views

# Tile layout threads
build/tile/%: THREADS = 4

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

.PHONY: floorplan-tile place-tile
floorplan-tile: $(TILE_RESULTS)/2_floorplan.def
place-tile: $(TILE_RESULTS)/3_place.def

TILE_FLOORPLAN_INPUTS := $(TILE_CONFIG) flow/common/config.mk flow/common/cells.mk \
    flow/common/scan_swap.tcl flow/ctp_tile/floorplan.tcl flow/ctp_tile/pins.tcl flow/ctp_tile/pdn.tcl

TILE_PLACE_INPUTS := flow/ctp_tile/global_place.tcl flow/common/scan_stitch.tcl flow/common/scan_enable_tree.tcl

TILE_CTS_INPUTS := flow/ctp_tile/pre_cts.tcl flow/ctp_tile/post_cts.tcl

$(TILE_RESULTS)/2_floorplan.odb: build/synth/ctp_tile.v $(TILE_SDC) constraints/ctp_tile.func.sdc $(TILE_FLOORPLAN_INPUTS)
	$(call layout_start,$(TILE_CONFIG),$(TILE_RESULTS),build/synth/ctp_tile.v,$(TILE_SDC))
	$(call layout,$(TILE_CONFIG),do-floorplan)

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACE_INPUTS)
	$(call layout,$(TILE_CONFIG),do-place)

.PHONY: cts-tile grt-tile route-tile final-tile gds-tile
cts-tile: $(TILE_RESULTS)/4_cts.odb
grt-tile: $(TILE_RESULTS)/5_1_grt.odb
route-tile: $(TILE_RESULTS)/5_route.odb
final-tile: $(TILE_RESULTS)/6_final.odb
gds-tile: $(TILE_RESULTS)/6_final.gds

# Clock tree and repair
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_CTS_INPUTS)
	$(call layout,$(TILE_CONFIG),do-cts)

# Global routing and repair
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(call layout,$(TILE_CONFIG),do-5_1_grt)

# Detailed routing and fill
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(call layout,$(TILE_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database and netlist
$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v &: $(TILE_RESULTS)/5_route.odb
	$(call layout,$(TILE_CONFIG),do-finish)

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.def
	$(call layout,$(TILE_CONFIG),do-gds)

$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb
	$(call layout_def,$<,$@)

# Placed tile timing
.PHONY: timing-tile
timing-tile: build/tile/place_timing.rpt
build/tile/place_timing.rpt: $(TILE_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_report,$<,$(TILE_SDC),,$@)
	@sed -n '/== summary/,/== worst endpoints/p;/== cells/,$$p' $@

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------

# Abstract and timing views
.PHONY: tile-views views
tile-views: $(TILE_LEF) $(TILE_VIEW_SS) $(TILE_VIEW_TT) $(TILE_VIEW_FF)
views: tile-views

TILE_VIEW_INPUTS := $(TILE_RESULTS)/6_final.odb flow/ctp_tile/views.tcl $(TILE_SDC) constraints/ctp_tile.func.sdc

$(TILE_VIEW_SS) $(TILE_LEF) &: $(TILE_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),SS,$(TILE_VIEW_SS),$(TILE_LEF))

$(TILE_VIEW_TT): $(TILE_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),TT,$@,)

$(TILE_VIEW_FF): $(TILE_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),FF,$@,)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Placed netlist against RTL
.PHONY: eq-tile
eq-tile: $(TILE_RESULTS)/3_place.odb build/synth/ctp_tile.v
	@mkdir -p build/eq
	$(call layout_netlist,$<,build/eq/ctp_tile_place.v,scan_out*)
	$(call equivalence,ctp_tile,build/eq/ctp_tile,$(TILE_RTL),build/eq/ctp_tile_place.v,clk ring_clk,scan_en: 0,scan_out)

# Constraints, supplies and legality
.PHONY: constraints-tile
constraints-tile: $(TILE_RESULTS)/3_place.odb
	$(call layout_check,$<,constraints/ctp_tile.func.sdc,,build/tile/check_func.log)
	$(call layout_check,$<,constraints/ctp_tile.shift.sdc,,build/tile/check_shift.log)

# Placed tile floorplan targets
.PHONY: check-tile
check-tile: $(TILE_RESULTS)/3_place.def constraints-tile
	python3 flow/check_floorplan.py --level ctp_tile --def $< --config $(TILE_CONFIG) \
	    --netlist build/synth/ctp_tile.v --chains $(TILE_REPORTS)/scan_chains.txt

# Placed tile picture
RUN_DATE ?= $(shell date +%F)
.PHONY: picture-tile
picture-tile: $(TILE_RESULTS)/3_place.def flow/common/picture.tcl
	$(call picture,$<,runs/$(RUN_DATE)-tile-place.png,)

# Early sign-off before routing
.PHONY: early-tile
early-tile: $(TILE_RESULTS)/3_place.def
	signoff run signoff/ctp_tile.toml --early $<

# ------------------------------------------------------------------------------
# Routed tile
# ------------------------------------------------------------------------------

# Routed timing reports
TILE_FUNC_SDC  := constraints/ctp_tile.func.sdc
TILE_SHIFT_SDC := constraints/ctp_tile.shift.sdc
TILE_ROUTED_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,build/tile/route_timing_$(mode)_$(corner).rpt))

.PHONY: timing-route-tile
timing-route-tile: $(TILE_ROUTED_REPORTS)
	@for report in $^; do echo "== $$report"; sed -n '/== summary/,/== worst endpoints/p' $$report | grep -v "=="; done

build/tile/route_timing_func_%.rpt: $(TILE_RESULTS)/6_final.odb flow/common/report_routed.tcl $(TILE_FUNC_SDC)
	$(call layout_report_routed,$<,$(TILE_FUNC_SDC),$*,,$@)

build/tile/route_timing_shift_%.rpt: $(TILE_RESULTS)/6_final.odb flow/common/report_routed.tcl $(TILE_SHIFT_SDC)
	$(call layout_report_routed,$<,$(TILE_SHIFT_SDC),$*,,$@)

# Routed picture in 32 colours
.PHONY: picture-route-tile
picture-route-tile: $(TILE_RESULTS)/6_final.def flow/common/picture.tcl
	$(call picture,$<,runs/$(RUN_DATE)-tile-route.png,)
	convert runs/$(RUN_DATE)-tile-route.png -colors 32 runs/$(RUN_DATE)-tile-route.png

# Tile sign-off
.PHONY: signoff-tile
signoff-tile: build/synth/ctp_tile.v $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds
	signoff run signoff/ctp_tile.toml -j 4
