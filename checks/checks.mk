# ==============================================================================
# checks.mk : the project's own sign-off checks and make signoff
# ==============================================================================

include tools/checks.mk

# CHECK_STAGE=place reads the placed layouts instead of sign-off's final
# netlists and parasitics, with estimated wires and ideal clocks.
CHECK_STAGE ?= final
CHECK_DIR   := build/checks/$(CHECK_STAGE)

# Sign-off configurations, constraints and layouts that the final checks
# judge. The defaults are release 1.5's, and the grade's are given on the
# command line (grade.mk).
CHECK_TILE_NAME     ?= ctp_tile
CHECK_TOP_NAME      ?= ctp
CHECK_SDC           ?= ctp
CHECK_FLOW_SDC      ?= constraints/ctp.flow.sdc
CHECK_TILE_CONFIG   ?= $(TILE_CONFIG)
CHECK_TOP_CONFIG    ?= $(TOP_CONFIG)
CHECK_TILE_CHAINS   ?= $(TILE_REPORTS)/scan_chains.txt
CHECK_TOP_CHAINS    ?= $(TOP_REPORTS)/scan_chains.txt
CHECK_TOP_SYNTH     ?= $(TOP_NETLIST)
CHECK_POWER_SOURCES ?= build/top/power_sources.toml

ifeq ($(CHECK_STAGE),place)
CHECK_TILE_NETLIST := $(CHECK_DIR)/ctp_tile.v
CHECK_TOP_NETLIST  := $(CHECK_DIR)/ctp.v
CHECK_TILE_DEF     := $(TILE_RESULTS)/3_place.def
CHECK_TOP_DEF      := $(TOP_RESULTS)/3_place.def
CHECK_CLOCKS       := ideal
check_spef          = $(CHECK_DIR)/$(1).spef
else
CHECK_TILE_NETLIST := build/signoff/$(CHECK_TILE_NAME)/layout/final.v
CHECK_TOP_NETLIST  := build/signoff/$(CHECK_TOP_NAME)/layout/final.v
CHECK_TILE_DEF     ?= $(RELEASE_TILE_RESULTS)/6_final.def
CHECK_TOP_DEF      ?= $(RELEASE_TOP_RESULTS)/6_final.def
CHECK_CLOCKS       := propagated
check_spef          = build/signoff/$(if $(filter ctp_tile,$(1)),$(CHECK_TILE_NAME),$(CHECK_TOP_NAME))/parasitics/$(2).spef
endif

# Final checks judge the release tile of RELEASE_TILE and the block of
# RELEASE_TOP_RESULTS, and the tile's synthesized netlist, which is the
# patched RTL's since 1.1.
ifeq ($(CHECK_STAGE),place)
CHECK_VIEW_SS    := $(TILE_VIEW_SS)
CHECK_VIEW_TT    := $(TILE_VIEW_TT)
CHECK_VIEW_FF    := $(TILE_VIEW_FF)
CHECK_TILE_LEF   := $(TILE_LEF)
CHECK_TILE_SYNTH := build/synth/ctp_tile.v
else
CHECK_VIEW_SS    ?= $(RELEASE_VIEW_SS)
CHECK_VIEW_TT    ?= $(RELEASE_VIEW_TT)
CHECK_VIEW_FF    ?= $(RELEASE_VIEW_FF)
CHECK_TILE_LEF   ?= $(RELEASE_TILE_LEF)
CHECK_TILE_SYNTH ?= $(RELEASE_TILE_SYNTH)
endif

# No layout prerequisites
.PHONY: checks check-scan check-scan-tile check-scan-top check-clock check-flat check-models
.PHONY: check-pins check-floorplan-top check-block check-hold-buffers endpoint-slack timing-sessions export-placed
checks: check-scan check-clock check-flat check-models check-pins check-floorplan-top check-block

# ------------------------------------------------------------------------------
# Placed levels
# ------------------------------------------------------------------------------

# Placed netlists and parasitics
export-placed:
	@mkdir -p $(CHECK_DIR)
	@echo "netlist and parasitics of the placed tile and top"
	@EXPORT_ODB=$(TILE_RESULTS)/3_place.odb EXPORT_NETLIST=$(CHECK_DIR)/ctp_tile.v \
	    EXPORT_SPEF=$(CHECK_DIR)/ctp_tile.spef EXPORT_LIBERTY="$(call cell_liberty,SS)" \
	    $(call layout_session,checks/export_level.tcl,$(CHECK_DIR)/ctp_tile.export.log)
	@EXPORT_ODB=$(TOP_RESULTS)/3_place.odb EXPORT_NETLIST=$(CHECK_DIR)/ctp.v \
	    EXPORT_SPEF=$(CHECK_DIR)/ctp.spef EXPORT_LIBERTY="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(TILE_VIEW_SS)" \
	    $(call layout_session,checks/export_level.tcl,$(CHECK_DIR)/ctp.export.log)

CHECK_INPUTS := $(if $(filter place,$(CHECK_STAGE)),export-placed)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_INPUTS)
	python3 checks/scan_shift.py --level ctp_tile --netlist $(CHECK_TILE_NETLIST) \
	    --tile-chains $(CHECK_TILE_CHAINS) --out $(CHECK_DIR)/scan_tile -- $(SCAN_SIMULATION)

check-scan-top: $(CHECK_INPUTS)
	python3 checks/scan_shift.py --level ctp --netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	    --tile-chains $(CHECK_TILE_CHAINS) --top-chains $(CHECK_TOP_CHAINS) \
	    --out $(CHECK_DIR)/scan_top -- $(SCAN_SIMULATION)

# ------------------------------------------------------------------------------
# Flat timing, clock tree and tile models
# ------------------------------------------------------------------------------

# $(call timing_session,MODE,CORNER,VIEW,NAME,PORTS_FROM)
timing_session = echo "timing $(4)" && TIMING_OUT=$(CHECK_DIR)/$(4) TIMING_VIEW="$(3)" TIMING_PORTS_FROM=$(5) \
    TIMING_LIBERTY="$(call cell_liberty,$(2)) $(SRAM_LIBERTY)" \
    TIMING_NETLISTS="$(if $(3),,$(CHECK_TILE_NETLIST)) $(CHECK_TOP_NETLIST)" \
    TIMING_TOP_SPEF=$(call check_spef,ctp,$(2)) TIMING_TILE_SPEF=$(call check_spef,ctp_tile,$(2)) \
    TIMING_SDC=constraints/$(CHECK_SDC).$(1).sdc TIMING_CLOCKS=$(CHECK_CLOCKS) \
    $(call layout_session,checks/flat_timing.tcl,$(CHECK_DIR)/$(4).log)

# Flat and model sessions
timing-sessions: $(CHECK_INPUTS)
	@mkdir -p $(CHECK_DIR) && rm -f $(CHECK_DIR)/flat_* $(CHECK_DIR)/models_*
	@$(foreach mode,func shift,$(foreach corner,SS FF,$(call timing_session,$(mode),$(corner),,flat_$(mode)_$(corner),mean) && )) true
	@$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call timing_session,$(mode),$(corner),,models_flat_$(mode)_$(corner),source) && )) true
	@$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call timing_session,$(mode),$(corner),$(CHECK_VIEW_$(corner)),models_views_$(mode)_$(corner),source) && )) true

check-flat: timing-sessions
	python3 checks/timing_checks.py slack --folder $(CHECK_DIR)

check-clock: timing-sessions
	python3 checks/timing_checks.py clock --folder $(CHECK_DIR) --clocks $(CHECK_CLOCKS)

check-models: timing-sessions
	python3 checks/timing_checks.py models --folder $(CHECK_DIR)

# ------------------------------------------------------------------------------
# Block models
# ------------------------------------------------------------------------------

# Both sides count port budgets from the clock source, because the block's
# model carries the tree's delay in its arcs.
BLOCK_MODELS := $(HANDOFF)/block_models

# $(call block_routed_session,MODE,CORNER) and $(call block_model_session,MODE,CORNER)
block_routed_session = echo "timing routed block $(1) $(2)" && TIMING_OUT=$(BLOCK_MODELS)/routed_$(1)_$(2) \
    TIMING_VIEW=$(HANDOFF_TILE)/ctp_tile_$(2).lib TIMING_PORTS_FROM=source TIMING_CLOCKS=propagated \
    TIMING_LIBERTY="$(call cell_liberty,$(call handoff_upper,$(2))) $(SRAM_LIBERTY)" \
    TIMING_NETLISTS=$(HANDOFF_TOP)/ctp.v TIMING_TOP_SPEF=$(HANDOFF_TOP)/ctp_$(2).spef TIMING_TILE_SPEF= \
    TIMING_SDC=constraints/ctp.$(1).sdc \
    $(call layout_session,checks/flat_timing.tcl,$(BLOCK_MODELS)/routed_$(1)_$(2).log)

block_model_session = echo "timing block model $(1) $(2)" && MODEL_OUT=$(BLOCK_MODELS)/model_$(1)_$(2) \
    MODEL_LIBERTY="$(call cell_liberty,$(call handoff_upper,$(2))) $(SRAM_LIBERTY)" \
    MODEL_VIEW=$(HANDOFF_TOP)/ctp_$(2).lib MODEL_NETLIST=$(HANDOFF_TOP)/ctp.v MODEL_SDC=constraints/ctp.$(1).sdc \
    $(call layout_session,checks/block_model.tcl,$(BLOCK_MODELS)/model_$(1)_$(2).log)

BLOCK_MODEL_INPUTS = $(HANDOFF_TOP)/ctp.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ctp_$(corner).lib \
    $(HANDOFF_TOP)/ctp_$(corner).spef $(HANDOFF_TILE)/ctp_tile_$(corner).lib)

.PHONY: check-block-models
check-block-models:
	@for file in $(BLOCK_MODEL_INPUTS); do test -s $$file || \
	    { echo "CHECK FAIL: $$file is missing; make handoff writes it"; exit 1; }; done
	@rm -rf $(BLOCK_MODELS) && mkdir -p $(BLOCK_MODELS)
	@$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call block_routed_session,$(mode),$(corner)) && \
	    $(call block_model_session,$(mode),$(corner)) && )) true
	python3 checks/timing_checks.py block --folder $(BLOCK_MODELS)

# ------------------------------------------------------------------------------
# Pins, floorplan and block targets
# ------------------------------------------------------------------------------

# Tile floorplan and pin partners
check-pins:
	python3 flow/check_floorplan.py --level ctp_tile --def $(CHECK_TILE_DEF) --config $(CHECK_TILE_CONFIG) \
	    --netlist $(CHECK_TILE_SYNTH) --chains $(CHECK_TILE_CHAINS) \
	    $(if $(filter final,$(CHECK_STAGE)),--final)

check-floorplan-top:
	python3 flow/check_floorplan.py --level ctp --def $(CHECK_TOP_DEF) --config $(CHECK_TOP_CONFIG) \
	    --netlist $(CHECK_TOP_SYNTH) --chains $(CHECK_TOP_CHAINS) \
	    --lef $(CHECK_TILE_LEF) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# The drop analysis reads the committed bump feed points, which must match
# those that the grid step wrote for this floorplan.
.PHONY: check-power-sources
check-power-sources:
	@cmp -s $(CHECK_POWER_SOURCES) flow/ctp/power_sources.toml && echo "CHECK PASS power_sources" || \
	    { echo "MISS power_sources flow/ctp/power_sources.toml differs from the grid step's $(CHECK_POWER_SOURCES)"; \
	    echo "CHECK FAIL power_sources"; exit 1; }

# Row, outline and combined drop
check-block:
	python3 checks/targets.py --def $(CHECK_TOP_DEF) --lef $(CHECK_TILE_LEF) \
	    --tile-report build/signoff/$(CHECK_TILE_NAME)/report.json --top-report build/signoff/$(CHECK_TOP_NAME)/report.json

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# At most this many hold buffers in the top (specification, section 17)
HOLD_BUFFER_TARGET := 1000

HOLD_BUFFER_CLASSES = $(CHECK_DIR)/buffer_classes_FF.tsv

# Buffer paths at FF, then counts and power
check-hold-buffers:
	@mkdir -p $(dir $(HOLD_BUFFER_CLASSES))
	@echo "buffer classes $(HOLD_BUFFER_CLASSES)"
	@CLASSES_OUT=$(HOLD_BUFFER_CLASSES) CLASSES_LIBERTY="$(call cell_liberty,FF) $(SRAM_LIBERTY)" \
	    CLASSES_VIEW=$(CHECK_VIEW_FF) CLASSES_NETLIST=build/signoff/$(CHECK_TOP_NAME)/layout/final.v \
	    CLASSES_SPEF=build/signoff/$(CHECK_TOP_NAME)/parasitics/FF.spef CLASSES_SDC=$(CHECK_FLOW_SDC) \
	    $(call layout_session,checks/buffer_classes.tcl,$(HOLD_BUFFER_CLASSES:.tsv=.log))
	python3 checks/buffer_table.py --classes $(HOLD_BUFFER_CLASSES) --def $(CHECK_TOP_DEF) \
	    --lef $(CHECK_TILE_LEF) --power build/signoff/$(CHECK_TOP_NAME)/power/instances.tsv --max-hold $(HOLD_BUFFER_TARGET)

# ------------------------------------------------------------------------------
# Endpoint hold slack
# ------------------------------------------------------------------------------

# Each endpoint's hold slack at FF, with the flow's constraints, on the top's
# saved global routes as the flow's hold repair saw them, and on sign-off's
# netlist and parasitics of the final layout
ENDPOINT_SLACK := build/checks/final/endpoint_slack

# $(call endpoint_slack,NAME,SETTINGS)
endpoint_slack = echo "endpoint hold slack $(ENDPOINT_SLACK)_$(1).tsv" && \
    SLACK_OUT=$(ENDPOINT_SLACK)_$(1).tsv SLACK_LIBERTY="$(call cell_liberty,FF) $(SRAM_LIBERTY)" \
    SLACK_VIEW=$(RELEASE_VIEW_FF) SLACK_SDC=$(TOP_SDC) $(2) \
    $(call layout_session,checks/endpoint_slack.tcl,$(ENDPOINT_SLACK)_$(1).log)

endpoint-slack:
	@mkdir -p $(dir $(ENDPOINT_SLACK))
	@$(call endpoint_slack,global_routes_FF,SLACK_ODB=$(TOP_RESULTS)/5_1_grt.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7)
	@$(call endpoint_slack,signoff_FF,SLACK_NETLIST=build/signoff/ctp/layout/final.v \
	    SLACK_SPEF=build/signoff/ctp/parasitics/FF.spef)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Release 1.0 tile and views, the ECO tile and its views, the block laid out
# on the ECO tile with release 1.2's block as its start, both levels with
# spare groups, release 1.5's block with its synthesized netlist, release
# 1.7's block and the grade
SIGNOFF_BUILD = $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds \
    $(TILE_LEF) $(TILE_VIEW_SS) $(TILE_VIEW_TT) $(TILE_VIEW_FF) eco \
    $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds release-1-2-start spare \
    spare-eco $(FLAG_SYNTH)/ctp.v handshake grade

SIGNOFF_LOGS := build/checks/signoff

# $(call signoff_step,NAME,COMMAND) logs the exit status, so a failing step
# does not stop the others. Steps call make through SIGNOFF_MAKE, because
# make -n runs every line that names $(MAKE) itself, and a dry run would then
# overwrite the logs.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
signoff_step = echo "== $(1)" && { $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo "EXIT $$?" >> $(SIGNOFF_LOGS)/$(1).log; } && \
    { grep -E "^(SIGNOFF |CHECK |MISS |FLOORPLAN CHECK)" $(SIGNOFF_LOGS)/$(1).log || true; }

SIGNOFF_STEPS := power_sources tile_equivalence block_equivalence signoff_ctp_tile_1_1 signoff_ctp_1_3 \
    signoff_ctp_tile signoff_ctp_1_4 signoff_ctp probes reset_states gate_mutants rule scan_shift_tile scan_shift_top \
    flat_timing clock_tree model_agreement pin_match floorplan_top block_targets hold_buffers spare_groups

# Release 1.7's 998 ps block, judged with release 1.5's tile, whose steps
# above it shares
HANDSHAKE_STEPS := handshake_power_sources handshake_block_equivalence signoff_ctp_1_7 handshake_bench \
    handshake_probes handshake_reset_states handshake_scan_shift_top handshake_flat_timing handshake_clock_tree \
    handshake_model_agreement handshake_pin_match handshake_floorplan_top handshake_block_targets \
    handshake_hold_buffers handshake_spare_groups
HANDSHAKE_TILE_STEPS := tile_equivalence signoff_ctp_tile scan_shift_tile

# The 950 ps grade's steps, judged as a product of its own. Its top takes
# release 1.7's patched copy, whose function checks are release 1.7's.
GRADE_STEPS := grade_power_sources grade_tile_equivalence grade_block_equivalence signoff_ctp_tile_950 \
    signoff_ctp_950 grade_scan_shift_tile grade_scan_shift_top grade_flat_timing grade_clock_tree \
    grade_model_agreement grade_pin_match grade_floorplan_top grade_block_targets grade_hold_buffers \
    grade_spare_groups

# Each block run needs a passing whole run of the tile that it holds, on
# that tile's GDS: release 1.1's ECO tile, under a name of its own, for
# release 1.3's block, and the spare tile for the 1.4 and 1.5 blocks, whose
# run the later checks read.
# signoff-checks judges the layouts as they stand without rebuilding them.
# SIGNOFF_BARS=release applies the release bars, under which nothing may stay
# open.
SIGNOFF_BARS ?= signoff
signoff_flags = $(if $(filter release,$(SIGNOFF_BARS)),--release)

.PHONY: signoff signoff-build signoff-checks release
signoff-build: $(SIGNOFF_BUILD)

signoff: signoff-build
	@$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_step,power_sources,$(SIGNOFF_MAKE) check-power-sources)
	@$(call signoff_step,tile_equivalence,$(SIGNOFF_MAKE) eq-spare-tile)
	@$(call signoff_step,block_equivalence,$(SIGNOFF_MAKE) eq-spare-eco)
	@$(call signoff_step,signoff_ctp_tile_1_1,signoff run signoff/ctp_tile_eco.toml $(signoff_flags))
	@$(call signoff_step,signoff_ctp_1_3,signoff run signoff/ctp_1_3.toml $(signoff_flags))
	@$(call signoff_step,signoff_ctp_tile,signoff run signoff/ctp_tile_1_4.toml $(signoff_flags))
	@$(call signoff_step,signoff_ctp_1_4,signoff run signoff/ctp_1_4.toml $(signoff_flags))
	@$(call signoff_step,signoff_ctp,signoff run signoff/ctp_1_5.toml $(signoff_flags))
	@$(call signoff_step,probes,$(SIGNOFF_MAKE) check-probes-spare-eco)
	@$(call signoff_step,reset_states,$(SIGNOFF_MAKE) xcheck-spare-eco)
	@$(call signoff_step,gate_mutants,$(SIGNOFF_MAKE) check-flag-mutants)
	@$(call signoff_step,rule,$(SIGNOFF_MAKE) check-rule)
	@$(call signoff_step,scan_shift_tile,$(SIGNOFF_MAKE) check-scan-tile CHECK_STAGE=final)
	@$(call signoff_step,scan_shift_top,$(SIGNOFF_MAKE) check-scan-top CHECK_STAGE=final)
	@$(call signoff_step,flat_timing,$(SIGNOFF_MAKE) check-flat CHECK_STAGE=final)
	@$(call signoff_step,clock_tree,python3 checks/timing_checks.py clock --folder build/checks/final)
	@$(call signoff_step,model_agreement,python3 checks/timing_checks.py models --folder build/checks/final)
	@$(call signoff_step,pin_match,$(SIGNOFF_MAKE) check-pins CHECK_STAGE=final)
	@$(call signoff_step,floorplan_top,$(SIGNOFF_MAKE) check-floorplan-top CHECK_STAGE=final)
	@$(call signoff_step,block_targets,$(SIGNOFF_MAKE) check-block CHECK_STAGE=final)
	@$(call signoff_step,hold_buffers,$(SIGNOFF_MAKE) check-hold-buffers)
	@$(call signoff_step,spare_groups,$(SIGNOFF_MAKE) check-spares)
	@$(if $(filter release,$(SIGNOFF_BARS)),$(call signoff_step,handoff,$(SIGNOFF_MAKE) handoff))
	@$(call signoff_step,handshake_power_sources,$(SIGNOFF_MAKE) check-power-sources $(HANDSHAKE_CHECKS))
	@$(call signoff_step,handshake_block_equivalence,$(SIGNOFF_MAKE) eq-handshake-top)
	@$(call signoff_step,signoff_ctp_1_7,signoff run signoff/ctp_1_7.toml $(signoff_flags))
	@$(call signoff_step,handshake_bench,$(SIGNOFF_MAKE) check-handshake)
	@$(call signoff_step,handshake_probes,$(SIGNOFF_MAKE) check-probes-handshake)
	@$(call signoff_step,handshake_reset_states,$(SIGNOFF_MAKE) xcheck-handshake)
	@$(call signoff_step,handshake_scan_shift_top,$(SIGNOFF_MAKE) check-scan-top $(HANDSHAKE_CHECKS))
	@$(call signoff_step,handshake_flat_timing,$(SIGNOFF_MAKE) check-flat $(HANDSHAKE_CHECKS))
	@$(call signoff_step,handshake_clock_tree,python3 checks/timing_checks.py clock --folder build/checks/handshake)
	@$(call signoff_step,handshake_model_agreement,python3 checks/timing_checks.py models --folder build/checks/handshake)
	@$(call signoff_step,handshake_pin_match,$(SIGNOFF_MAKE) check-pins $(HANDSHAKE_CHECKS))
	@$(call signoff_step,handshake_floorplan_top,$(SIGNOFF_MAKE) check-floorplan-top $(HANDSHAKE_CHECKS))
	@$(call signoff_step,handshake_block_targets,$(SIGNOFF_MAKE) check-block $(HANDSHAKE_CHECKS))
	@$(call signoff_step,handshake_hold_buffers,$(SIGNOFF_MAKE) check-hold-buffers $(HANDSHAKE_CHECKS))
	@$(call signoff_step,handshake_spare_groups,$(SIGNOFF_MAKE) check-spares-handshake)
	@$(if $(filter release,$(SIGNOFF_BARS)),$(call signoff_step,handshake_handoff,$(SIGNOFF_MAKE) handoff-handshake))
	@$(call signoff_step,grade_power_sources,$(SIGNOFF_MAKE) check-power-sources $(GRADE_CHECKS))
	@$(call signoff_step,grade_tile_equivalence,$(SIGNOFF_MAKE) eq-grade-tile)
	@$(call signoff_step,grade_block_equivalence,$(SIGNOFF_MAKE) eq-grade-top)
	@$(call signoff_step,signoff_ctp_tile_950,signoff run signoff/ctp_tile_950.toml $(signoff_flags))
	@$(call signoff_step,signoff_ctp_950,signoff run signoff/ctp_950.toml $(signoff_flags))
	@$(call signoff_step,grade_scan_shift_tile,$(SIGNOFF_MAKE) check-scan-tile $(GRADE_CHECKS))
	@$(call signoff_step,grade_scan_shift_top,$(SIGNOFF_MAKE) check-scan-top $(GRADE_CHECKS))
	@$(call signoff_step,grade_flat_timing,$(SIGNOFF_MAKE) check-flat $(GRADE_CHECKS))
	@$(call signoff_step,grade_clock_tree,python3 checks/timing_checks.py clock --folder build/checks/grade)
	@$(call signoff_step,grade_model_agreement,python3 checks/timing_checks.py models --folder build/checks/grade)
	@$(call signoff_step,grade_pin_match,$(SIGNOFF_MAKE) check-pins $(GRADE_CHECKS))
	@$(call signoff_step,grade_floorplan_top,$(SIGNOFF_MAKE) check-floorplan-top $(GRADE_CHECKS))
	@$(call signoff_step,grade_block_targets,$(SIGNOFF_MAKE) check-block $(GRADE_CHECKS))
	@$(call signoff_step,grade_hold_buffers,$(SIGNOFF_MAKE) check-hold-buffers $(GRADE_CHECKS))
	@$(call signoff_step,grade_spare_groups,$(SIGNOFF_MAKE) check-spares-grade)
	@$(if $(filter release,$(SIGNOFF_BARS)),$(call signoff_step,grade_handoff,$(SIGNOFF_MAKE) handoff-grade))
	@python3 checks/verdicts.py --pending signoff/pending --bars $(SIGNOFF_BARS) --product "release 1.5" \
	    --exclude-prefix grade_ --exclude-prefix handshake_ \
	    $(foreach step,$(SIGNOFF_STEPS) $(if $(filter release,$(SIGNOFF_BARS)),handoff),$(SIGNOFF_LOGS)/$(step).log) \
	    > $(SIGNOFF_LOGS)/verdict_1_5.txt; echo "EXIT $$?" >> $(SIGNOFF_LOGS)/verdict_1_5.txt
	@python3 checks/verdicts.py --pending signoff/pending --bars $(SIGNOFF_BARS) --product "release 1.7" \
	    --prefix handshake_ \
	    $(foreach step,$(HANDSHAKE_TILE_STEPS) $(HANDSHAKE_STEPS) $(if $(filter release,$(SIGNOFF_BARS)),handshake_handoff),$(SIGNOFF_LOGS)/$(step).log) \
	    > $(SIGNOFF_LOGS)/verdict_1_7.txt; echo "EXIT $$?" >> $(SIGNOFF_LOGS)/verdict_1_7.txt
	@python3 checks/verdicts.py --pending signoff/pending --bars $(SIGNOFF_BARS) --product "950 ps grade" \
	    --prefix grade_ \
	    $(foreach step,$(GRADE_STEPS) handshake_bench handshake_probes handshake_reset_states \
	    $(if $(filter release,$(SIGNOFF_BARS)),grade_handoff),$(SIGNOFF_LOGS)/$(step).log) \
	    > $(SIGNOFF_LOGS)/verdict_grade.txt; echo "EXIT $$?" >> $(SIGNOFF_LOGS)/verdict_grade.txt
	@grep -v "^EXIT" $(SIGNOFF_LOGS)/verdict_1_5.txt $(SIGNOFF_LOGS)/verdict_1_7.txt $(SIGNOFF_LOGS)/verdict_grade.txt \
	    | sed 's/^[^:]*://'
	@grep -qx "EXIT 0" $(SIGNOFF_LOGS)/verdict_1_5.txt && grep -qx "EXIT 0" $(SIGNOFF_LOGS)/verdict_1_7.txt && \
	    grep -qx "EXIT 0" $(SIGNOFF_LOGS)/verdict_grade.txt

# Release verdict with hand-off
release: signoff-build
	@$(MAKE) --no-print-directory signoff-checks SIGNOFF_BARS=release

.PHONY: clean-checks
clean: clean-checks
clean-checks:
	rm -rf build/checks
