# ==============================================================================
# first_timing.mk : release 1.5 timed at the 950 ps grade
# ==============================================================================

# Release 1.5's sign-off netlists and parasitics, its routed databases and
# the tile's timing views are read and never rebuilt here. They are no
# prerequisites, because their own rules would lay out both levels again
# whenever a source is newer, so each session checks that they exist.
FIRST_DIR    := build/grade/first_timing
FIRST_PERIOD := 950
FIRST_SHIFT  := 48

FIRST_TOP_NETLIST  := build/signoff/ctp/layout/final.v
FIRST_TILE_NETLIST := build/signoff/ctp_tile/layout/final.v
FIRST_TOP_ODB      := build/spare_eco/top/results/asap7/ctp/base/6_final.odb
FIRST_TILE_ODB     := build/spare/tile/results/asap7/ctp_tile/base/6_final.odb
FIRST_TOP_DATABASE  := build/signoff/ctp/layout/final.odb
FIRST_TILE_DATABASE := build/signoff/ctp_tile/layout/final.odb
FIRST_VIEW_SS      := build/spare/tile/ctp_tile_ss.lib
FIRST_VIEW_FF      := build/spare/tile/ctp_tile_ff.lib
FIRST_TOP_SDC      := constraints/ctp_950.func.sdc
FIRST_TILE_SDC     := $(FIRST_DIR)/ctp_tile_950.func.sdc

first_spef = build/signoff/$(1)/parasitics/$(2).spef

# Sessions: level and corner; setup at SS, hold at FF
FIRST_SESSIONS := flat_SS flat_FF tile_SS tile_FF views_SS views_FF
FIRST_LENGTHS  := $(FIRST_DIR)/ctp.lengths.tsv $(FIRST_DIR)/ctp_tile.lengths.tsv

.PHONY: first-timing
first-timing: $(foreach session,$(FIRST_SESSIONS),$(FIRST_DIR)/$(session).paths.tsv)
	python3 flow/grade/path_classes.py --folder $(FIRST_DIR) --shift $(FIRST_SHIFT)
	python3 flow/grade/tile_budgets.py --budget $(FIRST_DIR)/flat_SS.budget.tsv \
	    --release-sdc constraints/ctp_tile.func.sdc --period $(FIRST_PERIOD) --out $(FIRST_DIR)/tile_budgets.tsv

# ------------------------------------------------------------------------------
# Tile constraints at 950 ps
# ------------------------------------------------------------------------------

# Only the clk period changes, so the budgets stay those of release 1.5.
$(FIRST_TILE_SDC): constraints/ctp_tile.func.sdc
	@mkdir -p $(FIRST_DIR)
	sed -e 's/^\(create_clock -name clk *-period *\)998 /\1$(FIRST_PERIOD) /' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 1 || { echo "first timing: the clk period of $< did not change once"; false; }
	@mv $@.tmp $@

# ------------------------------------------------------------------------------
# Routed wire lengths
# ------------------------------------------------------------------------------

FIRST_INPUTS := $(FIRST_TOP_NETLIST) $(FIRST_TILE_NETLIST) $(FIRST_TOP_ODB) $(FIRST_TILE_ODB) \
    $(FIRST_TOP_DATABASE) $(FIRST_TILE_DATABASE) $(FIRST_VIEW_SS) \
    $(FIRST_VIEW_FF) $(foreach level,ctp ctp_tile,$(foreach corner,SS FF,$(call first_spef,$(level),$(corner))))

first_inputs = for file in $(FIRST_INPUTS); do test -s $$file || \
    { echo "first timing: $$file is missing; it belongs to release 1.5 and is not made here"; exit 1; }; done

$(FIRST_DIR)/ctp.lengths.tsv: FIRST_ODB := $(FIRST_TOP_ODB)
$(FIRST_DIR)/ctp_tile.lengths.tsv: FIRST_ODB := $(FIRST_TILE_ODB)
$(FIRST_LENGTHS): flow/grade/first_timing.tcl
	@$(first_inputs)
	@mkdir -p $(FIRST_DIR)
	@echo "wire lengths $(notdir $@)"
	@FIRST_STEP=lengths FIRST_OUT=$@ FIRST_ODB=$(FIRST_ODB) \
	    $(call layout_session,flow/grade/first_timing.tcl,$(@:.tsv=.log))

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

first_level  = $(word 1,$(subst _, ,$(1)))
first_corner = $(word 2,$(subst _, ,$(1)))
first_database = $(if $(filter tile,$(1)),$(FIRST_TILE_DATABASE),$(if $(filter views,$(1)),$(FIRST_TOP_DATABASE)))

# The tile alone and the block with the views run in the timer that sign-off
# runs, on sign-off's databases. The layout's timer takes an output's
# reference register at its early arrival for setup, where sign-off takes the
# late one, which put scan_out[38] 49.4 ps below sign-off's block timing of
# release 1.5. Flat timing stays in the layout's timer, as in the project's
# flat timing check, so that the two agree.
timer_session = openroad -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }
first_session = $(if $(filter flat,$(1)),$(call layout_session,$(2),$(3)),$(call timer_session,$(2),$(3)))

# $(call first_liberty,LEVEL,CORNER)
first_liberty = $(call cell_liberty,$(2)) $(if $(filter tile,$(1)),,$(SRAM_LIBERTY)) \
    $(if $(filter views,$(1)),$(FIRST_VIEW_$(2)))
first_netlists = $(if $(filter views,$(1)),,$(FIRST_TILE_NETLIST)) $(if $(filter tile,$(1)),,$(FIRST_TOP_NETLIST))

$(FIRST_DIR)/%.paths.tsv: flow/grade/first_timing.tcl $(FIRST_LENGTHS) $(FIRST_TILE_SDC) $(FIRST_TOP_SDC)
	@$(first_inputs)
	@echo "timing $*"
	@FIRST_STEP=timing FIRST_OUT=$(FIRST_DIR)/$* FIRST_LEVEL=$(call first_level,$*) \
	    FIRST_CHECK=$(if $(filter SS,$(call first_corner,$*)),setup,hold) \
	    FIRST_BUDGETS=$(if $(filter flat_SS,$*),1,0) FIRST_PERIOD=$(FIRST_PERIOD) FIRST_SHIFT=$(FIRST_SHIFT) \
	    FIRST_TILE_NETLIST=$(FIRST_TILE_NETLIST) FIRST_DESIGN=$(if $(filter tile,$(call first_level,$*)),ctp_tile,ctp) \
	    FIRST_LIBERTY="$(call first_liberty,$(call first_level,$*),$(call first_corner,$*))" \
	    FIRST_NETLISTS="$(call first_netlists,$(call first_level,$*))" \
	    FIRST_DATABASE=$(call first_database,$(call first_level,$*)) \
	    FIRST_TOP_SPEF=$(call first_spef,ctp,$(call first_corner,$*)) \
	    FIRST_TILE_SPEF=$(call first_spef,ctp_tile,$(call first_corner,$*)) \
	    FIRST_SDC=$(if $(filter tile,$(call first_level,$*)),$(FIRST_TILE_SDC),$(FIRST_TOP_SDC)) \
	    FIRST_TOP_LENGTHS=$(FIRST_DIR)/ctp.lengths.tsv FIRST_TILE_LENGTHS=$(FIRST_DIR)/ctp_tile.lengths.tsv \
	    $(call first_session,$(call first_level,$*),flow/grade/first_timing.tcl,$(FIRST_DIR)/$*.log)
