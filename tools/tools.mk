# ==============================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ==============================================================================

GATESYN   := gatesyn
LAYPNR    := $(shell command -v laypnr)
POPPY     := poppy
EQCHECK   := eqcheck

THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ------------------------------------------------------------------------------
# Cell libraries
# ------------------------------------------------------------------------------

CELL_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call cell_liberty,CORNER): the platform's Liberty files of every flavour in use
cell_liberty = $(foreach vt,$(CELL_VT), \
    $(CELL_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(CELL_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CELL_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CELL_LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CELL_LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,TOP,SDC,SOURCES,OPTIONS[,FOLDER]): FOLDER/TOP.v with its
# reports, and the inner stages that guide the equivalence check; FOLDER is
# build/synth unless given
define synthesize
	@mkdir -p $(or $(5),build/synth)
	@rm -rf $(or $(5),build/synth)/$(1).stages
	@echo "synthesis of $(1), log in $(or $(5),build/synth)/$(1).log"
	@$(GATESYN) tools/synth.tcl -top $(1) -out $(or $(5),build/synth)/$(1).v -sdc $(2) \
	    -stages $(or $(5),build/synth)/$(1).stages -threads $(THREADS) \
	    -dont_use "$(CELL_DONT_USE)" $(foreach lib,$(call cell_liberty,SS),-lib $(lib)) \
	    $(4) $(foreach file,$(3),-source $(file)) \
	    > $(or $(5),build/synth)/$(1).log 2>&1 || { tail -40 $(or $(5),build/synth)/$(1).log; false; }
	@grep -h "FLOW-040" $(or $(5),build/synth)/$(1).log
	@cat $(or $(5),build/synth)/$(1).vt.txt
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(call layout,CONFIG,STEPS): steps of the layout flow for one level, run by
# laypnr; the output goes to build/LEVEL_flow.log beside the flow's own logs.
# laypnr's tree builder bounds skew by its own -max_skew option, which takes
# the level's CLOCK_SKEW_BOUND_PS from its settings.
layout_log = build/$(notdir $(patsubst %/,%,$(dir $(1))))_flow.log
layout = echo "== $(2)" >> $(layout_log) && \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(CELL_DONT_USE)" \
    CTS_SKEW_OPTION='-max_skew $$(CLOCK_SKEW_BOUND_PS)' $(2) \
    >> $(layout_log) 2>&1 || { tail -30 $(layout_log); false; }

# $(call layout_start,CONFIG,RESULTS,NETLIST,SDC): the synthesized netlist as the flow's first database
define layout_start
	rm -rf $(2) $(call layout_log,$(1)) && mkdir -p $(2)
	cp $(3) $(2)/1_2_yosys.v
	cp $(4) $(2)/1_2_yosys.sdc
	$(call layout,$(1),do-1_synth)
endef

# $(call layout_def,ODB,DEF): DEF copy of a saved database
layout_def = @echo "write_def $(2)" && LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(LAYPNR) -no_splash -exit flow/common/write_def.tcl > $(2).log 2>&1

# $(call layout_netlist,ODB,NETLIST,DROPPED_PORTS): netlist of a saved database
layout_netlist = @echo "write_verilog $(2)" && LAYOUT_ODB=$(1) LAYOUT_NETLIST=$(2) LAYOUT_DROP_PORTS="$(3)" \
    $(LAYPNR) -no_splash -exit flow/common/write_netlist.tcl > $(2).log 2>&1

# $(call layout_view,SCRIPT,ODB,SDC,CORNER,LIB,LEF): one corner's timing view, and the abstract if LEF is given
layout_view = @echo "timing view $(5)" && VIEW_ODB=$(2) VIEW_SDC=$(3) VIEW_CORNER=$(4) VIEW_LIB=$(5) VIEW_LEF=$(6) VIEW_VT="$(CELL_VT)" \
    $(LAYPNR) -no_splash -exit $(1) > $(5).log 2>&1

# $(call layout_report,ODB,SDC,LIBERTY,REPORT): slow-corner timing of a saved database
layout_report = @echo "timing report $(4)" && REPORT_ODB=$(1) REPORT_SDC=$(2) REPORT_LIBERTY="$(call cell_liberty,SS) $(3)" \
    $(LAYPNR) -no_splash -exit flow/common/report_timing.tcl > $(4) 2>&1 || { tail -30 $(4); false; }

# $(call layout_report_routed,ODB,SDC_FILES,CORNER,LIBERTY,REPORT): one corner's timing and clock tree of a routed database
layout_report_routed = @echo "timing report $(5)" && REPORT_ODB=$(1) REPORT_SDC="$(2)" REPORT_LIBERTY="$(call cell_liberty,$(3)) $(4)" \
    $(LAYPNR) -no_splash -exit flow/common/report_routed.tcl > $(5) 2>&1 || { tail -30 $(5); false; }

# $(call layout_check,ODB,SDC,LIBERTY,LOG): constraints, supplies and macros of a saved database
layout_check = @echo "layout check $(2)" && CHECK_ODB=$(1) CHECK_SDC=$(2) CHECK_LIBERTY="$(call cell_liberty,SS) $(3)" \
    $(LAYPNR) -no_splash -exit flow/common/check_layout.tcl > $(4) 2>&1; \
    status=$$?; grep -A20 "LAYOUT CHECK" $(4); exit $$status

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,WORDS): a four-state run of Poppy, which
# exits 1 on an error or a failed assertion
simulate = $(POPPY) sim -f $(1) --top $(2) $(3)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call equivalence,TOP,FOLDER,SOURCES,NETLIST,CLOCKS,CONSTANTS,REMOVED_PORTS,REFERENCE_WORDS,LIBERTY[,SYNTH]):
# the netlist against a reference of the RTL, with macros' and blocks' Liberty
# in LIBERTY, guided by the stages of the synthesis in folder SYNTH
# (build/synth unless given). eqcheck refuses links and inputs in its own folder, so it runs
# in the real folder with the inputs below.
define equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence of $(4) with the RTL of $(1), in $(2)"
	@$(GATESYN) ref --top $(1) $(foreach lib,$(call cell_liberty,SS),--lib $(lib)) \
	    $(foreach port,$(7),--remove-port $(port)) $(8) --findings $(2)/ref.found \
	    -o $(2)/in/ref.v -I rtl $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; false; }
	@cp $(4) $(2)/in/net.v
	@cp -r $(or $(10),build/synth)/$(1).stages $(2)/in/stages
	@sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$(call comma_list,$(foreach lib,$(call cell_liberty,SS) $(9),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(call comma_list,$(foreach clock,$(5),'$(clock)'))|" \
	    -e "s|@CONSTANTS@|$(6)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/equivalence.yaml > $(2)/job.yaml
	@cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -1 eqcheck.out; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
comma_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
