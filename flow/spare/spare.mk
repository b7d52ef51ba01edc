# ==============================================================================
# spare.mk : spare cell groups of release 1.4
# ==============================================================================

# Both levels get their groups on the routed layout of the release before:
# release 1.1's ECO tile and release 1.3's block. Every layout stage of the
# block keeps reading the ECO tile's views (TOP_TILE in ctp.mk). The spare
# tile, in a folder of its own, goes only into the spare block's reports and
# GDS, the checks and the hand-off.
SPARE_TILE         := build/spare/tile
SPARE_TILE_RESULTS := $(SPARE_TILE)/results/asap7/ctp_tile/base
SPARE_TILE_CONFIG  := flow/spare/ctp_tile_spare/config.mk
SPARE_TOP          := build/spare/top
SPARE_TOP_RESULTS  := $(SPARE_TOP)/results/asap7/ctp/base
SPARE_TOP_CONFIG   := flow/spare/ctp_spare/config.mk

ALL_TARGETS += spare

.PHONY: spare spare-tile spare-top spare-views
spare: spare-tile spare-views spare-top
spare-tile: $(SPARE_TILE_RESULTS)/6_final.def $(SPARE_TILE_RESULTS)/6_final.gds
spare-top: $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

SPARE_SCRIPTS := $(addprefix flow/spare/,groups.mk port_nets.tcl busy_tracks.py spare_groups.tcl hold_wires.py route_ties.tcl \
    splice_ties.tcl)

SPARE_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Macro views that the block's sessions read
SPARE_TOP_LEFS    := $(TOP_TILE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SPARE_TOP_LIBERTY := $(SRAM_LIBERTY) $(TOP_TILE)/ctp_tile_ss.lib

# $(call spare_stage,START,FOLDER,POINTS,SEARCH_ROWS,SEARCH_UM,EXTRA_LEFS,OUT,SDC,MACRO_LIBERTY): the
# nets that set the start's port arcs, groups on the routed start, then their
# tie nets routed on M2 and M3 in a session where every other net is held as
# special wiring and the tracks beside those nets are blocked, then spliced
# into the database
define spare_stage
	@echo "spare groups, logs in $(2)"
	@PORT_LIBERTY="$(call cell_liberty,SS) $(9)" PORT_ODB=$(1) PORT_SDC=$(8) PORT_PATHS=$(SPARE_PORT_PATHS) \
	    PORT_OUT=$(2)/port_nets.txt $(call layout_session,flow/spare/port_nets.tcl,$(2)/port_nets.log)
	@grep "^port nets:" $(2)/port_nets.log
	@python3 flow/spare/busy_tracks.py --def $(1:.odb=.def) --lef $(SPARE_TECH_LEF) --guard $(2)/port_nets.txt \
	    --out $(2)/busy_tracks.txt --blocks $(2)/blocked_tracks.txt
	@SPARE_ODB=$(1) SPARE_OUT_ODB=$(2)/spares.odb SPARE_REPORT=$(2)/groups.tsv SPARE_BUSY=$(2)/busy_tracks.txt \
	    SPARE_POINTS="$(3)" SPARE_SEARCH_ROWS=$(4) SPARE_SEARCH_UM=$(5) SPARE_BOX_UM=5 SPARE_REACH_UM=$(SPARE_REACH_UM) \
	    SPARE_PART_LEAST_UM=$(SPARE_PART_LEAST_UM) SPARE_FLAVOUR=$(SPARE_FLAVOUR) FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(call layout_session,flow/spare/spare_groups.tcl,$(2)/spare.log)
	@grep "^spare groups:" $(2)/spare.log
	@LAYOUT_ODB=$(2)/spares.odb LAYOUT_DEF=$(2)/spares.def $(call layout_session,flow/common/write_def.tcl,$(2)/spares.def.log)
	@python3 flow/spare/hold_wires.py --def $(2)/spares.def --lef $(SPARE_TECH_LEF) --out $(2)/held.def
	@PLATFORM_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef EXTRA_LEFS="$(6)" HOLD_DEF=$(2)/held.def TIE_DEF=$(2)/ties.def \
	    TIE_BLOCKS=$(2)/blocked_tracks.txt TIE_REPORTS=$(2) ROUTE_THREADS=4 MIN_ROUTING_LAYER=M2 TIE_TOP_LAYER=M3 \
	    $(call layout_session,flow/spare/route_ties.tcl,$(2)/route_ties.log)
	@grep "^route_ties:" $(2)/route_ties.log
	@SPARE_ODB=$(2)/spares.odb TIE_DEF=$(2)/ties.def FINAL_ODB=$(7) FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(call layout_session,flow/spare/splice_ties.tcl,$(2)/splice_ties.log)
	@grep "^splice_ties:" $(2)/splice_ties.log
endef

# $(call spare_moved,START_DEF,FOLDER,LEVEL): no net of the start changes, and
# the tie nets stay on M1 to M3
spare_moved = python3 flow/spare/moved_nets.py --start $(1) --final $(2)/results/asap7/$(3)/base/6_final.def \
    --new 'spare_g*' --out $(2)/moved_nets.tsv --max-moved 0 --layers M1 M2 M3 VIA12 VIA23

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

$(SPARE_TILE_RESULTS)/5_route.odb: $(ECO_TILE_RESULTS)/6_final.odb $(ECO_TILE_RESULTS)/6_final.def \
    $(ECO_TILE_RESULTS)/5_route.sdc constraints/ctp_tile.func.sdc $(SPARE_SCRIPTS)
	@rm -rf $(SPARE_TILE)/results $(SPARE_TILE)/logs $(SPARE_TILE)/reports $(SPARE_TILE)/objects
	@mkdir -p $(SPARE_TILE_RESULTS)
	$(call spare_stage,$<,$(SPARE_TILE),$(SPARE_TILE_POINTS),$(SPARE_TILE_SEARCH_ROWS),$(SPARE_TILE_SEARCH_UM),,$@,constraints/ctp_tile.func.sdc,)
	cp $(ECO_TILE_RESULTS)/5_route.sdc $(SPARE_TILE_RESULTS)/5_route.sdc

$(SPARE_TILE_RESULTS)/6_final.odb $(SPARE_TILE_RESULTS)/6_final.def $(SPARE_TILE_RESULTS)/6_final.v &: \
    $(SPARE_TILE_RESULTS)/5_route.odb $(SPARE_TILE_CONFIG)
	$(call layout,$(SPARE_TILE_CONFIG),do-finish)
	@$(call spare_moved,$(ECO_TILE_RESULTS)/6_final.def,$(SPARE_TILE),ctp_tile)

$(SPARE_TILE_RESULTS)/6_final.gds: $(SPARE_TILE_RESULTS)/6_final.def
	$(call layout,$(SPARE_TILE_CONFIG),do-gds)

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

SPARE_VIEW_INPUTS := $(SPARE_TILE_RESULTS)/6_final.odb flow/ctp_tile/views.tcl $(TILE_SDC) constraints/ctp_tile.func.sdc

spare-views: $(SPARE_TILE)/ctp_tile.lef $(SPARE_TILE)/ctp_tile_ss.lib $(SPARE_TILE)/ctp_tile_tt.lib $(SPARE_TILE)/ctp_tile_ff.lib

$(SPARE_TILE)/ctp_tile_ss.lib $(SPARE_TILE)/ctp_tile.lef &: $(SPARE_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),SS,$(SPARE_TILE)/ctp_tile_ss.lib,$(SPARE_TILE)/ctp_tile.lef)

$(SPARE_TILE)/ctp_tile_tt.lib: $(SPARE_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),TT,$@,)

$(SPARE_TILE)/ctp_tile_ff.lib: $(SPARE_VIEW_INPUTS)
	$(call layout_view,flow/ctp_tile/views.tcl,$<,$(TILE_SDC),FF,$@,)

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

$(SPARE_TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/5_route.sdc \
    constraints/ctp.func.sdc $(TOP_TILE)/ctp_tile_ss.lib $(SPARE_SCRIPTS)
	@rm -rf $(SPARE_TOP)/results $(SPARE_TOP)/logs $(SPARE_TOP)/reports $(SPARE_TOP)/objects
	@mkdir -p $(SPARE_TOP_RESULTS)
	$(call spare_stage,$<,$(SPARE_TOP),$(SPARE_TOP_POINTS),$(SPARE_TOP_SEARCH_ROWS),$(SPARE_TOP_SEARCH_UM),$(SPARE_TOP_LEFS),$@,constraints/ctp.func.sdc,$(SPARE_TOP_LIBERTY))
	cp $(TOP_RESULTS)/5_route.sdc $(SPARE_TOP_RESULTS)/5_route.sdc

# The final report reads the spare tile's views, and the GDS merges its
# layout.
$(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_RESULTS)/6_final.v &: \
    $(SPARE_TOP_RESULTS)/5_route.odb $(SPARE_TOP_CONFIG) $(SPARE_TILE)/ctp_tile.lef $(SPARE_TILE)/ctp_tile_ss.lib \
    $(SPARE_TILE)/ctp_tile_ff.lib
	$(call layout,$(SPARE_TOP_CONFIG),do-finish)
	@$(call spare_moved,$(TOP_RESULTS)/6_final.def,$(SPARE_TOP),ctp)

$(SPARE_TOP_RESULTS)/6_final.gds: $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TILE_RESULTS)/6_final.gds
	$(call layout,$(SPARE_TOP_CONFIG),do-gds)

# ------------------------------------------------------------------------------
# Equivalence and checks
# ------------------------------------------------------------------------------

# The routed spare tile against the patched RTL, with scan_en at 0
.PHONY: eq-spare-tile check-spares
eq-spare-tile: $(SPARE_TILE_RESULTS)/6_final.odb $(ECO_SYNTH)/ctp_tile.v
	@mkdir -p build/spare/eq
	$(call layout_netlist,$<,build/spare/eq/ctp_tile_spare.v,scan_out*)
	$(call equivalence,ctp_tile,build/spare/eq/ctp_tile,$(ECO_TILE_RTL),build/spare/eq/ctp_tile_spare.v,clk ring_clk,scan_en: 0,scan_out,,,$(ECO_SYNTH))

# Groups, their reach and their ties at both levels, and in release 1.5's
# block with the spares that its change uses (specification, sections 19
# and 20)
check-spares:
	python3 checks/spare_groups.py --level ctp_tile --def $(SPARE_TILE_RESULTS)/6_final.def --groups 12
	python3 checks/spare_groups.py --level ctp --def $(SPARE_TOP_RESULTS)/6_final.def --min-groups 24 \
	    --lef $(SPARE_TILE)/ctp_tile.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
	python3 checks/spare_groups.py --level ctp --def $(FLAG_TOP_RESULTS)/6_final.def --min-groups 24 \
	    --used $(FLAG_TOP)/used_spares.txt \
	    --lef $(SPARE_TILE)/ctp_tile.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# ------------------------------------------------------------------------------
# Trial
# ------------------------------------------------------------------------------

# The placed groups' tie nets routed incrementally in the full database, with
# no wire held, and the setup and hold slack of every net that the router
# moves, before and after, on the flow's extraction. For the run record only.
SPARE_TRIAL := build/spare/trial

# $(call spare_trial_level,LEVEL,FOLDER,START,MAX_LAYER,SDC,MACRO_LIBERTY_SS,MACRO_LIBERTY_FF)
define spare_trial_level
	@rm -rf $(SPARE_TRIAL)/$(1) && mkdir -p $(SPARE_TRIAL)/$(1)
	@TRIAL_ODB=$(2)/spares.odb TRIAL_OUT=$(SPARE_TRIAL)/$(1) TRIAL_THREADS=4 MIN_ROUTING_LAYER=M2 TIE_TOP_LAYER=M3 \
	    MAX_ROUTING_LAYER=$(4) FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(call layout_session,flow/spare/trial_route.tcl,$(SPARE_TRIAL)/$(1)/trial.log)
	-python3 flow/spare/moved_nets.py --start $(3:.odb=.def) --final $(SPARE_TRIAL)/$(1)/trial.def --new 'spare_g*' \
	    --out $(SPARE_TRIAL)/$(1)/moved_nets.tsv --layers M1 M2 M3 VIA12 VIA23
	@awk -F '\t' 'NR > 1 && $$3 == "wires" { print $$2 }' $(SPARE_TRIAL)/$(1)/moved_nets.tsv > $(SPARE_TRIAL)/$(1)/moved_nets.txt
	@$(foreach when,start:$(3) trial:$(SPARE_TRIAL)/$(1)/trial.odb,$(foreach corner,SS FF, \
	    SLACK_ODB=$(lastword $(subst :, ,$(when))) SLACK_SDC=$(5) SLACK_NETS=$(SPARE_TRIAL)/$(1)/moved_nets.txt \
	    SLACK_LIBERTY="$(call cell_liberty,$(corner)) $(if $(filter SS,$(corner)),$(6),$(7))" \
	    SLACK_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    SLACK_OUT=$(SPARE_TRIAL)/$(1)/slack_$(firstword $(subst :, ,$(when)))_$(corner).tsv \
	    $(call layout_session,flow/spare/net_slack.tcl,$(SPARE_TRIAL)/$(1)/slack_$(firstword $(subst :, ,$(when)))_$(corner).log) && )) true
endef

.PHONY: spare-trial
spare-trial: $(SPARE_TILE_RESULTS)/5_route.odb $(SPARE_TOP_RESULTS)/5_route.odb
	$(call spare_trial_level,tile,$(SPARE_TILE),$(ECO_TILE_RESULTS)/6_final.odb,M5,constraints/ctp_tile.func.sdc,,)
	$(call spare_trial_level,top,$(SPARE_TOP),$(TOP_RESULTS)/6_final.odb,M7,constraints/ctp.func.sdc,$(SRAM_LIBERTY) $(TOP_TILE)/ctp_tile_ss.lib,$(SRAM_LIBERTY) $(TOP_TILE)/ctp_tile_ff.lib)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The block's sign-off needs the tile's run first and much memory, so only one
# such run may go at a time.
.PHONY: signoff-top signoff-timing-top
signoff-top: $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_RESULTS)/6_final.gds $(TOP_NETLIST) spare-views
	signoff run signoff/ctp_1_4.toml > build/spare/signoff.log 2>&1; \
	    status=$$?; tail -50 build/spare/signoff.log; exit $$status

# Timing and electrical only
signoff-timing-top: $(SPARE_TOP_RESULTS)/6_final.def $(TOP_NETLIST) spare-views
	signoff run signoff/ctp_1_4.toml --only slack,electrical --out build/spare/signoff_timing \
	    > build/spare/signoff_timing.log 2>&1; status=$$?; tail -30 build/spare/signoff_timing.log; exit $$status

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

SPARE_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The routed block, the block's and the tile's cells with their groups
# marked, and a close view of one of the tile's groups with its tie wires, in
# 32 colours
.PHONY: picture-spare
picture-spare: $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TILE_RESULTS)/6_final.def flow/spare/image.tcl flow/ctp/image.tcl
	@mkdir -p build/pictures
	IMAGE_DEF=$(SPARE_TOP_RESULTS)/6_final.def IMAGE_PNG=$(CURDIR)/runs/$(RUN_DATE)-spares-top-route.png \
	    IMAGE_LEFS="$(TOP_PICTURE_LEFS)" IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/ctp/image.tcl > build/pictures/spare_top_route.log 2>&1
	IMAGE_DEF=$(SPARE_TOP_RESULTS)/6_final.def IMAGE_PNG=$(CURDIR)/runs/$(RUN_DATE)-spares-top-groups.png \
	    IMAGE_LEFS="$(TOP_PICTURE_LEFS)" IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/spare/image.tcl > build/pictures/spare_top.log 2>&1
	IMAGE_DEF=$(SPARE_TILE_RESULTS)/6_final.def IMAGE_PNG=$(CURDIR)/runs/$(RUN_DATE)-spares-tile.png \
	    IMAGE_CLOSE_PNG=$(CURDIR)/runs/$(RUN_DATE)-spares-tile-close.png IMAGE_CLOSE_GROUP=spare_g06 \
	    IMAGE_LEFS="$(SPARE_PICTURE_LEFS)" IMAGE_RESOLUTION=0.08 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/spare/image.tcl > build/pictures/spare_tile.log 2>&1
	$(foreach picture,spares-top-route spares-top-groups spares-tile spares-tile-close, \
	    convert runs/$(RUN_DATE)-$(picture).png -colors 32 runs/$(RUN_DATE)-$(picture).png && ) true

.PHONY: clean-spare
clean: clean-spare
clean-spare:
	rm -rf build/spare
