# ==============================================================================
# hold_padding.mk : hold padding of the tower inputs in both products
# ==============================================================================

# Release 1.5 (15) and the 950 ps grade (grade) are read from sign-off's
# databases and parasitics and from their saved layout stages, which are
# never rebuilt here. They are no prerequisites, so each session checks
# that they exist.
PADDING_DIR := build/grade/hold_padding

padding_top_15      := ctp
padding_top_grade   := ctp_950
padding_sdc_15      := constraints/ctp.func.sdc
padding_sdc_grade   := constraints/ctp_950.func.sdc
padding_views_15    := build/spare/tile
padding_views_grade := build/grade/spare_tile

# The layouts whose stages added the hold buffers: release 1.3's top, which
# releases 1.4 and 1.5 changed only by spare groups and metal, and the grade's
padding_stages_15      := build/top/results/asap7/ctp/base
padding_stages_grade   := build/grade/top/results/asap7/ctp/base
padding_stage_views_15    := build/eco/tile
padding_stage_views_grade := build/grade/spare_tile

# The endpoint whose path is reported in full
PADDING_REPORT := u_feeder.g_tile[2].tile_word[27]$$_DFF_P_/D

PADDING_PRODUCTS := 15 grade
PADDING_STAGES   := place cts routes
padding_odb_place  := 3_5_place_dp.odb
padding_odb_cts    := 4_1_cts.odb
padding_odb_routes := 5_1_grt.odb

PADDING_TABLES := $(foreach product,$(PADDING_PRODUCTS), \
    $(foreach corner,FF SS,$(PADDING_DIR)/signoff_$(product)_$(corner).tsv) \
    $(foreach corner,fast slow,$(PADDING_DIR)/routes_$(product)_$(corner).tsv) $(PADDING_DIR)/rules_$(product)_fast.tsv \
    $(foreach stage,$(PADDING_STAGES) final,$(PADDING_DIR)/buffers_$(product)_$(stage).tsv))

.PHONY: hold-padding
hold-padding: $(PADDING_TABLES)
	python3 flow/grade/hold_padding.py --folder $(PADDING_DIR) --products $(PADDING_PRODUCTS)

# $(call padding_inputs,FILES): stop on a missing input
padding_inputs = for file in $(1); do test -s $$file || \
    { echo "hold padding: $$file is missing; it belongs to a release and is not made here"; exit 1; }; done

padding_product = $(word 2,$(subst _, ,$(notdir $(1))))
padding_corner  = $(word 3,$(subst _, ,$(basename $(notdir $(1)))))

# ------------------------------------------------------------------------------
# Sign-off's reading, one corner a session
# ------------------------------------------------------------------------------

$(PADDING_DIR)/signoff_%.tsv: flow/grade/hold_padding.tcl
	@mkdir -p $(PADDING_DIR)
	@$(call padding_inputs,build/signoff/$(padding_top_$(call padding_product,$@))/layout/final.odb \
	    build/signoff/$(padding_top_$(call padding_product,$@))/parasitics/$(call padding_corner,$@).spef)
	@echo "hold padding signoff_$*"
	@PADDING_OUT=$@ PADDING_SDC=$(padding_sdc_$(call padding_product,$@)) PADDING_REPORT='$(PADDING_REPORT)' \
	    PADDING_DATABASE=build/signoff/$(padding_top_$(call padding_product,$@))/layout/final.odb \
	    PADDING_SPEF=build/signoff/$(padding_top_$(call padding_product,$@))/parasitics/$(call padding_corner,$@).spef \
	    PADDING_LIBERTY="$(call cell_liberty,$(call padding_corner,$@)) $(SRAM_LIBERTY) \
	        $(padding_views_$(call padding_product,$@))/ctp_tile_$(subst S,s,$(subst F,f,$(call padding_corner,$@))).lib" \
	    $(call timer_session,flow/grade/hold_padding.tcl,$(@:.tsv=.log))

# ------------------------------------------------------------------------------
# The hold repair's reading, on the global routes at both corners
# ------------------------------------------------------------------------------

# $(call padding_routes,TARGET,HOOK): the rules reading takes the extraction
# rules for the same estimate, to see what the repair would have read then
define padding_routes
	@mkdir -p $(PADDING_DIR)
	@$(call padding_inputs,$(padding_stages_$(call padding_product,$(1)))/5_1_grt.odb)
	@echo "hold padding $(basename $(notdir $(1)))"
	@PADDING_OUT=$(1) PADDING_CORNER=$(call padding_corner,$(1)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(2) \
	    PADDING_REPORT='$(PADDING_REPORT)' \
	    PADDING_STAGE=$(padding_stages_$(call padding_product,$(1)))/5_1_grt.odb \
	    PADDING_SDC=$(padding_stages_$(call padding_product,$(1)))/5_1_grt.sdc \
	    PADDING_LIBERTY_SLOW="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(padding_stage_views_$(call padding_product,$(1)))/ctp_tile_ss.lib" \
	    PADDING_LIBERTY_FAST="$(call cell_liberty,FF) $(SRAM_LIBERTY) $(padding_stage_views_$(call padding_product,$(1)))/ctp_tile_ff.lib" \
	    $(call layout_session,flow/grade/hold_padding.tcl,$(1:.tsv=.log))
endef

$(PADDING_DIR)/routes_%.tsv: flow/grade/hold_padding.tcl flow/ctp/wire_rc.tcl
	$(call padding_routes,$@,)

$(PADDING_DIR)/rules_%.tsv: flow/grade/hold_padding.tcl flow/ctp/wire_rc.tcl $(ESTIMATE_RULES_HOOK)
	$(call padding_routes,$@,PADDING_ESTIMATE_HOOK=$(ESTIMATE_RULES_HOOK) \
	    ESTIMATE_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# ------------------------------------------------------------------------------
# Hold buffers of each stage
# ------------------------------------------------------------------------------

$(PADDING_DIR)/buffers_%.tsv: flow/grade/hold_padding.tcl
	@mkdir -p $(PADDING_DIR)
	@echo "hold padding buffers_$*"
	@$(if $(filter final,$(call padding_corner,$@)), \
	    $(call padding_inputs,build/signoff/$(padding_top_$(call padding_product,$@))/layout/final.odb) && \
	    PADDING_OUT=$@ PADDING_BUFFERS=build/signoff/$(padding_top_$(call padding_product,$@))/layout/final.odb \
	    $(call timer_session,flow/grade/hold_padding.tcl,$(@:.tsv=.log)), \
	    $(call padding_inputs,$(padding_stages_$(call padding_product,$@))/$(padding_odb_$(call padding_corner,$@))) && \
	    PADDING_OUT=$@ PADDING_BUFFERS=$(padding_stages_$(call padding_product,$@))/$(padding_odb_$(call padding_corner,$@)) \
	    $(call layout_session,flow/grade/hold_padding.tcl,$(@:.tsv=.log)))
