# ==============================================================================
# spare_eco.mk : release 1.5, flagged crossings report no cluster
# ==============================================================================

# Release 1.5 changes the block's function in metal alone, on release 1.4's
# routed spare block. The tile, its views and the block's boundary stay those
# of release 1.4. Everything is written below build/spare_eco.
FLAG_PATCH          := eco/flagged_clusters.patch
FLAG_SOURCE         := build/spare_eco/src
FLAG_SYNTH          := build/spare_eco/synth
FLAG_TOP            := build/spare_eco/top
FLAG_TOP_RESULTS    := $(FLAG_TOP)/results/asap7/ctp/base
FLAG_TOP_CONFIG     := flow/spare_eco/ctp_spare_eco/config.mk

# The block that the checks and the hand-off take
RELEASE_TOP_RESULTS := $(FLAG_TOP_RESULTS)

ALL_TARGETS += spare-eco

.PHONY: spare-eco spare-eco-source spare-eco-top
spare-eco: spare-eco-top
spare-eco-top: $(FLAG_TOP_RESULTS)/6_final.def $(FLAG_TOP_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# Release 1.1's patch, then release 1.5's, on a copy of its own, with the
# cases generated again. Release 1.1's copy stays as it is, since the block
# configurations of releases 1.3 and 1.4 judge their netlists against it.
FLAG_SOURCE_SUM := build/spare_eco/source.sha256

ifneq ($(file < $(FLAG_SOURCE_SUM)),$(ECO_SOURCE_NOW))
.PHONY: $(FLAG_SOURCE_SUM)
endif

$(FLAG_SOURCE_SUM):
	@mkdir -p build/spare_eco
	@echo "$(ECO_SOURCE_NOW)" > $@

spare-eco-source: $(FLAG_SOURCE)/.patched

$(FLAG_SOURCE)/.patched: $(FLAG_SOURCE_SUM) $(ECO_PATCH) $(FLAG_PATCH)
	@echo "patched sources in $(FLAG_SOURCE)"
	@rm -rf build/spare_eco/stage && mkdir -p build/spare_eco/stage
	@git ls-files -z | xargs -0 cp --parents -t build/spare_eco/stage
	@cd build/spare_eco/stage && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_PATCH)
	@cd build/spare_eco/stage && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(FLAG_PATCH)
	@cd build/spare_eco/stage && python3 model/gen_cases.py > $(CURDIR)/build/spare_eco/cases.log
	@mkdir -p $(FLAG_SOURCE)
	@rsync -rlp --checksum --delete --exclude /build --exclude /.patched build/spare_eco/stage/ $(FLAG_SOURCE)/
	@rm -rf build/spare_eco/stage
	@touch $@

FLAG_TOP_RTL := $(addprefix $(FLAG_SOURCE)/,$(TOP_RTL))

$(FLAG_TOP_RTL): | $(FLAG_SOURCE)/.patched ;

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

# The sign-off's reference netlist of release 1.5, and the stages that guide
# the equivalence check
$(FLAG_SYNTH)/ctp.v: $(FLAG_TOP_RTL) constraints/ctp.func.sdc $(SYNTH_INPUTS) $(TILE_VIEW_SS)
	$(call synthesize,ctp,constraints/ctp.func.sdc,$(FLAG_TOP_RTL),-reset rst_n -reset ring_rst_n \
	    -blackbox ctp_tile -lib $(SRAM_LIBERTY) -lib $(TILE_VIEW_SS),$(FLAG_SYNTH))

# ------------------------------------------------------------------------------
# Gate on a spare
# ------------------------------------------------------------------------------

FLAG_SCRIPTS := flow/spare_eco/gate.mk flow/spare_eco/flag_gate.tcl flow/spare_eco/route_nets.tcl flow/spare/port_nets.tcl \
    flow/spare/hold_wires.py flow/spare/splice_ties.tcl

# Nets on each port's worst paths, the gate on the nearest free spare, then
# the changed nets routed on M2 to M4 while every other net is held as
# special wiring and the tracks beside those nets and the clock nets are
# blocked, and their wires spliced into the database
$(FLAG_TOP_RESULTS)/5_route.odb: $(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP_RESULTS)/5_route.sdc \
    constraints/ctp.func.sdc $(TOP_TILE)/ctp_tile_ss.lib $(FLAG_SCRIPTS)
	@rm -rf $(FLAG_TOP)/results $(FLAG_TOP)/logs $(FLAG_TOP)/reports $(FLAG_TOP)/objects
	@mkdir -p $(FLAG_TOP_RESULTS)
	@echo "flagged-crossing gate, logs in $(FLAG_TOP)"
	@PORT_LIBERTY="$(call cell_liberty,SS) $(SPARE_TOP_LIBERTY)" PORT_ODB=$< PORT_SDC=constraints/ctp.func.sdc \
	    PORT_PATHS=$(SPARE_PORT_PATHS) PORT_OUT=$(FLAG_TOP)/port_nets.txt \
	    $(call layout_session,flow/spare/port_nets.tcl,$(FLAG_TOP)/port_nets.log)
	@grep "^port nets:" $(FLAG_TOP)/port_nets.log
	@GATE_ODB=$< GATE_VALID_REGISTER='$(FLAG_VALID_REGISTER)' GATE_FLAG_REGISTER='$(FLAG_FLAG_REGISTER)' \
	    GATE_CELL=$(FLAG_GATE_CELL) GATE_NET=$(FLAG_GATE_NET) GATE_LAYERS="$(FLAG_LAYERS)" \
	    GATE_REPEATER=$(FLAG_REPEATER) GATE_REPEAT_UM=$(FLAG_REPEAT_UM) GATE_FLAG_NET=$(FLAG_REPEAT_NET) \
	    GATE_NETS=$(FLAG_TOP)/changed_nets.txt \
	    GATE_REPORT=$(FLAG_TOP)/gate.tsv GATE_OUT_ODB=$(FLAG_TOP)/gate.odb \
	    $(call layout_session,flow/spare_eco/flag_gate.tcl,$(FLAG_TOP)/gate.log)
	@grep "^flag gate:" $(FLAG_TOP)/gate.log
	@awk -F '\t' '$$1 == "gate" || $$1 == "repeater" { print $$2 }' $(FLAG_TOP)/gate.tsv > $(FLAG_TOP)/used_spares.txt
	@LAYOUT_ODB=$(FLAG_TOP)/gate.odb LAYOUT_DEF=$(FLAG_TOP)/gate.def \
	    $(call layout_session,flow/common/write_def.tcl,$(FLAG_TOP)/gate.def.log)
	@python3 flow/spare/hold_wires.py --def $(FLAG_TOP)/gate.def --lef $(SPARE_TECH_LEF) \
	    $$(sed 's/^/--route /' $(FLAG_TOP)/changed_nets.txt) --out $(FLAG_TOP)/held.def
	@PLATFORM_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef EXTRA_LEFS="$(SPARE_TOP_LEFS)" HOLD_DEF=$(FLAG_TOP)/held.def \
	    ROUTE_DEF=$(FLAG_TOP)/routed.def ROUTE_NETS=$(FLAG_TOP)/changed_nets.txt ROUTE_GUARD=$(FLAG_TOP)/port_nets.txt \
	    ROUTE_GUARD_LAYERS="$(FLAG_GUARD_LAYERS)" \
	    ROUTE_REPORTS=$(FLAG_TOP) ROUTE_THREADS=4 MIN_ROUTING_LAYER=M2 ROUTE_TOP_LAYER=$(FLAG_TOP_LAYER) \
	    $(call layout_session,flow/spare_eco/route_nets.tcl,$(FLAG_TOP)/route_nets.log)
	@grep "^route_nets:" $(FLAG_TOP)/route_nets.log
	@SPARE_ODB=$(FLAG_TOP)/gate.odb TIE_DEF=$(FLAG_TOP)/routed.def FINAL_ODB=$@ FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(call layout_session,flow/spare/splice_ties.tcl,$(FLAG_TOP)/splice.log)
	@grep "^splice_ties:" $(FLAG_TOP)/splice.log
	cp $(SPARE_TOP_RESULTS)/5_route.sdc $(FLAG_TOP_RESULTS)/5_route.sdc

# Extraction and reports as the final stage does, with the spare tile's
# views. Only the changed nets may differ from release 1.4's, on M1 to M4.
$(FLAG_TOP_RESULTS)/6_final.odb $(FLAG_TOP_RESULTS)/6_final.def $(FLAG_TOP_RESULTS)/6_final.v &: \
    $(FLAG_TOP_RESULTS)/5_route.odb $(FLAG_TOP_CONFIG) $(SPARE_TILE)/ctp_tile.lef $(SPARE_TILE)/ctp_tile_ss.lib \
    $(SPARE_TILE)/ctp_tile_ff.lib
	$(call layout,$(FLAG_TOP_CONFIG),do-finish)
	@python3 flow/spare/moved_nets.py --start $(SPARE_TOP_RESULTS)/6_final.def --final $(FLAG_TOP_RESULTS)/6_final.def \
	    --new 'flag_*' --rerouted $(FLAG_TOP)/changed_nets.txt --out $(FLAG_TOP)/moved_nets.tsv \
	    --layers $(FLAG_LAYERS)

$(FLAG_TOP_RESULTS)/6_final.gds: $(FLAG_TOP_RESULTS)/6_final.def $(SPARE_TILE_RESULTS)/6_final.gds
	$(call layout,$(FLAG_TOP_CONFIG),do-gds)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The routed block against the patched RTL, with scan_en at 0, the tiles and
# SRAMs compared at their pins
# The check runs in its own folder, and takes no path through a link.
FLAG_BUILD_PATH    := $(or $(realpath build),$(CURDIR)/build)
FLAG_MACRO_LIBERTY  = $(SRAM_LIBERTY) $(FLAG_BUILD_PATH)/$(patsubst build/%,%,$(SPARE_TILE))/ctp_tile_ss.lib

.PHONY: eq-spare-eco
eq-spare-eco: $(FLAG_TOP_RESULTS)/6_final.odb $(FLAG_SYNTH)/ctp.v
	@mkdir -p build/spare_eco/eq
	$(call layout_netlist,$<,build/spare_eco/eq/ctp_spare_eco.v,scan_out*)
	$(call equivalence,ctp,build/spare_eco/eq/ctp,$(FLAG_TOP_RTL),build/spare_eco/eq/ctp_spare_eco.v,clk ring_clk,scan_en: 0,scan_out,$(call reference_libraries,$(FLAG_MACRO_LIBERTY)),$(FLAG_MACRO_LIBERTY),$(FLAG_SYNTH))

.PHONY: clean-spare-eco
clean: clean-spare-eco
clean-spare-eco:
	rm -rf build/spare_eco

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The changed nets and used spares from the tap to the gate, a close view of
# the gate and its load, and the routed block, in 32 colours
.PHONY: picture-spare-eco
picture-spare-eco: $(FLAG_TOP_RESULTS)/6_final.def flow/spare_eco/image.tcl
	@mkdir -p build/pictures
	@awk -F '\t' '$$1 == "load" { sub(/\/D$$/, "", $$2); print $$2 }' $(FLAG_TOP)/gate.tsv \
	    > build/pictures/spare_eco_load.txt
	IMAGE_DEF=$< IMAGE_LEFS="$(TOP_PICTURE_LEFS)" IMAGE_NETS=$(FLAG_TOP)/changed_nets.txt \
	    IMAGE_CELLS=$(FLAG_TOP)/used_spares.txt IMAGE_RESOLUTION=0.1 \
	    IMAGE_CLOSE_CELL=$$(awk -F '\t' '$$1 == "gate" { print $$2 }' $(FLAG_TOP)/gate.tsv) \
	    IMAGE_CLOSE_LOAD="$$(cat build/pictures/spare_eco_load.txt)" \
	    IMAGE_PNG=$(CURDIR)/runs/$(RUN_DATE)-flag-route.png IMAGE_CLOSE_PNG=$(CURDIR)/runs/$(RUN_DATE)-flag-close.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -gui -exit flow/spare_eco/image.tcl \
	    > build/pictures/spare_eco.log 2>&1
	IMAGE_DEF=$< IMAGE_PNG=$(CURDIR)/runs/$(RUN_DATE)-flag-top-route.png IMAGE_LEFS="$(TOP_PICTURE_LEFS)" \
	    IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -gui -exit flow/ctp/image.tcl > build/pictures/spare_eco_top.log 2>&1
	$(foreach picture,flag-route flag-close flag-top-route,convert runs/$(RUN_DATE)-$(picture).png -colors 32 \
	    runs/$(RUN_DATE)-$(picture).png && ) true

# ------------------------------------------------------------------------------
# Gate slack
# ------------------------------------------------------------------------------

# Setup at SS and hold at FF of the winner's valid path and the flag's path
# into the valid register, in release 1.4's and release 1.5's sign-off
# netlists and parasitics, for the run record
FLAG_SLACK := build/spare_eco/slack

# $(call gate_slack,RELEASE,SIGNOFF_NAME,CHECK,CORNER,TILE_VIEW)
gate_slack = SLACK_LIBERTY="$(call cell_liberty,$(4)) $(SRAM_LIBERTY) $(SPARE_TILE)/ctp_tile_$(5).lib" \
    SLACK_NETLIST=build/signoff/$(2)/layout/final.v SLACK_SPEF=build/signoff/$(2)/parasitics/$(4).spef \
    SLACK_SDC=constraints/ctp.func.sdc SLACK_CHECK=$(3) SLACK_LOAD='$(FLAG_VALID_REGISTER)/D' \
    SLACK_FLAG='$(FLAG_FLAG_REGISTER)/CLK' SLACK_OUT=$(FLAG_SLACK)/$(1)_$(3).tsv \
    $(call layout_session,flow/spare_eco/gate_slack.tcl,$(FLAG_SLACK)/$(1)_$(3).log)

.PHONY: gate-slack
gate-slack:
	@mkdir -p $(FLAG_SLACK)
	@$(call gate_slack,1_4,ctp_1_4,setup,SS,ss)
	@$(call gate_slack,1_4,ctp_1_4,hold,FF,ff)
	@$(call gate_slack,1_5,ctp,setup,SS,ss)
	@$(call gate_slack,1_5,ctp,hold,FF,ff)
	@head -20 $(FLAG_SLACK)/*.tsv

# ------------------------------------------------------------------------------
# Release 1.4's views and masks
# ------------------------------------------------------------------------------

# Release 1.5 changes the block in metal alone. Its abstract and pin order
# must stay release 1.4's byte for byte, and its timing views within 1 ps of
# release 1.4's at each corner. Release 1.4's are written here from its
# routed spare block and the parasitics of its sign-off run, by the hand-off
# scripts of its own commit.
RELEASE_1_4_COMMIT := 92ffa033d474c31a17be0a4e1ba610d79c0cf84c
FLAG_ARC_PS        := 1.0
RELEASE_1_4        := build/release_1_4
RELEASE_1_4_VIEWS   = $(RELEASE_1_4)/ctp.lef $(RELEASE_1_4)/ctp.pins.csv \
    $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_1_4)/ctp_$(corner).lib)

$(RELEASE_1_4)/views.tcl $(RELEASE_1_4)/pin_order.py &:
	@mkdir -p $(RELEASE_1_4)
	git show $(RELEASE_1_4_COMMIT):flow/handoff/views.tcl > $(RELEASE_1_4)/views.tcl
	git show $(RELEASE_1_4_COMMIT):flow/handoff/pin_order.py > $(RELEASE_1_4)/pin_order.py

# $(call release_1_4_view,CORNER,LEF)
release_1_4_view = echo "release 1.4 block timing view ctp $(1)" && \
    VIEW_LIBERTY="$(call cell_liberty,$(call handoff_upper,$(1))) $(SRAM_LIBERTY) $(SPARE_TILE)/ctp_tile_$(1).lib" \
    VIEW_ODB=$(SPARE_TOP_RESULTS)/6_final.odb VIEW_SPEF=build/signoff/ctp_1_4/parasitics/$(call handoff_upper,$(1)).spef \
    VIEW_SDC=constraints/ctp.func.sdc VIEW_FREE_PORTS=scan_en \
    VIEW_CORNER=$(1) VIEW_LIB=$(RELEASE_1_4)/ctp_$(1).lib VIEW_LEF=$(2) \
    $(call layout_session,$(RELEASE_1_4)/views.tcl,$(RELEASE_1_4)/ctp_$(1).lib.log)

RELEASE_1_4_VIEW_INPUTS = $(SPARE_TOP_RESULTS)/6_final.odb $(RELEASE_1_4)/views.tcl

$(RELEASE_1_4)/ctp_ss.lib $(RELEASE_1_4)/ctp.lef &: $(RELEASE_1_4_VIEW_INPUTS) build/signoff/ctp_1_4/parasitics/SS.spef
	@$(call release_1_4_view,ss,$(RELEASE_1_4)/ctp.lef)

$(RELEASE_1_4)/ctp_tt.lib: $(RELEASE_1_4_VIEW_INPUTS) build/signoff/ctp_1_4/parasitics/TT.spef
	@$(call release_1_4_view,tt,)

$(RELEASE_1_4)/ctp_ff.lib: $(RELEASE_1_4_VIEW_INPUTS) build/signoff/ctp_1_4/parasitics/FF.spef
	@$(call release_1_4_view,ff,)

$(RELEASE_1_4)/ctp.pins.csv: $(RELEASE_1_4)/ctp.lef $(RELEASE_1_4)/pin_order.py
	python3 $(RELEASE_1_4)/pin_order.py --lef $< --macro ctp --out $@

.PHONY: release-1-4-views check-release-1-4
release-1-4-views: $(RELEASE_1_4_VIEWS)

check-release-1-4: release-1-4-views
	@$(call handoff_need,$(HANDOFF_TOP)/ctp.lef $(HANDOFF_TOP)/ctp.pins.csv \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ctp_$(corner).lib))
	@for file in ctp.lef ctp.pins.csv; do \
	    cmp $(HANDOFF_TOP)/$$file $(RELEASE_1_4)/$$file || \
	    { echo "handoff: $(HANDOFF_TOP)/$$file differs from release 1.4's $(RELEASE_1_4)/$$file:"; \
	    diff $(RELEASE_1_4)/$$file $(HANDOFF_TOP)/$$file | head -20; exit 1; }; done
	@echo "abstract and pin order of the block equal to release 1.4's byte for byte"
	@$(foreach corner,$(HANDOFF_CORNERS),python3 checks/port_arcs.py --points --max-ps $(FLAG_ARC_PS) \
	    --old $(RELEASE_1_4)/ctp_$(corner).lib --new $(HANDOFF_TOP)/ctp_$(corner).lib && ) true

# Masks that release 1.5 changes against release 1.4, layer by layer, for the
# integration notes
.PHONY: mask-changes
mask-changes:
	@$(call handoff_need,$(SPARE_TOP_RESULTS)/6_final.gds $(RELEASE_TOP_RESULTS)/6_final.gds)
	@mkdir -p $(HANDOFF)
	$${PYTHON_EXE:-python3} flow/handoff/mask_changes.py --old $(SPARE_TOP_RESULTS)/6_final.gds \
	    --new $(RELEASE_TOP_RESULTS)/6_final.gds --layers $(HANDOFF_PLATFORM)/KLayout/asap7.lyp \
	    --out $(HANDOFF)/masks_1_4_1_5.tsv

.PHONY: clean-release-1-4
clean: clean-release-1-4
clean-release-1-4:
	rm -rf $(RELEASE_1_4)
