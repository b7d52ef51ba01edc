# ==============================================================================
# handoff.mk : hand-off views of the tile and the block
# ==============================================================================

HANDOFF         := build/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff

HANDOFF_TILE := $(HANDOFF)/ctp_tile
HANDOFF_TOP  := $(HANDOFF)/ctp

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The hand-off never starts a layout step, since a layout made again would
# not be the signed-off one.
.PHONY: handoff handoff-tile handoff-top handoff-check check-abstract clean-handoff
handoff: handoff-check
	@$(MAKE) --no-print-directory check-abstract
	@$(MAKE) --no-print-directory check-release-1-4
	@$(MAKE) --no-print-directory mask-changes
	@$(MAKE) --no-print-directory check-block-models

# $(call handoff_upper,CORNER)
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# $(call handoff_need,FILES)
handoff_need = for file in $(1); do test -s $$file || \
    { echo "handoff: $$file is missing; make signoff builds the signed-off layouts"; exit 1; }; done

# ------------------------------------------------------------------------------
# Views common to both levels
# ------------------------------------------------------------------------------

# $(call handoff_layout,LEVEL,RESULTS,GDS)
define handoff_layout
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	cp $(3) $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
endef

# $(call handoff_spef,LEVEL,RESULTS). Sign-off's DEF differs from the flow's
# only in comments and the SPECIAL flag of supply pins. Any other difference
# means that the parasitics are of another layout.
define handoff_spef
	@flow=$$(sed -e '/^#/d' -e 's/ + SPECIAL//' $(2)/6_final.def | sha256sum); \
	    signoff=$$(sed -e '/^#/d' -e 's/ + SPECIAL//' build/signoff/$(1)/layout/final.def | sha256sum); \
	    test "$$flow" = "$$signoff" || \
	    { echo "handoff: the sign-off's parasitics of $(1) are not of its final layout; run its sign-off again"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),cp build/signoff/$(1)/parasitics/$(call handoff_upper,$(corner)).spef \
	    $(HANDOFF)/$(1)/$(1)_$(corner).spef && ) true
endef

# $(call handoff_sdc,LEVEL,MODE,ODB,MACRO_LIBERTY)
handoff_sdc = echo "constraints $(1) $(2)" && \
    SDC_LIBERTY="$(call cell_liberty,SS) $(4)" SDC_ODB=$(3) SDC_IN=constraints/$(1).$(2).sdc \
    SDC_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
    $(call layout_session,flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/$(1).$(2).sdc.log)

# $(call handoff_pins,LEVEL)
handoff_pins = python3 flow/handoff/pin_order.py --lef $(HANDOFF)/$(1)/$(1).lef --macro $(1) \
    --out $(HANDOFF)/$(1)/$(1).pins.csv

# $(call handoff_manifest,LEVEL)
handoff_manifest = @cd $(HANDOFF)/$(1) && { echo "file,size_bytes,sha256"; \
    for file in $$(ls | grep -v '^manifest\.'); do \
    echo "$$file,$$(stat -c %s $$file),$$(sha256sum $$file | cut -d ' ' -f 1)"; done; } > manifest.csv.new && \
    mv manifest.csv.new manifest.csv && echo "manifest $(HANDOFF)/$(1)/manifest.csv"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# The tile views are those of RELEASE_TILE, with which the block was signed
# off.
TILE_HANDOFF_INPUTS = $(addprefix $(RELEASE_TILE_RESULTS)/,6_final.gds 6_final.v 6_final.def 6_final.odb) \
    $(RELEASE_TILE_LEF) $(RELEASE_VIEW_SS) $(RELEASE_VIEW_TT) $(RELEASE_VIEW_FF) \
    $(foreach corner,SS TT FF,build/signoff/ctp_tile/parasitics/$(corner).spef) \
    build/signoff/ctp_tile/layout/final.def

handoff-tile:
	@$(call handoff_need,$(TILE_HANDOFF_INPUTS))
	$(call handoff_layout,ctp_tile,$(RELEASE_TILE_RESULTS),$(RELEASE_TILE_RESULTS)/6_final.gds)
	cp $(RELEASE_TILE_LEF) $(HANDOFF_TILE)/ctp_tile.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(RELEASE_VIEW_$(call handoff_upper,$(corner))) $(HANDOFF_TILE)/ctp_tile_$(corner).lib && ) true
	$(call handoff_spef,ctp_tile,$(RELEASE_TILE_RESULTS))
	@$(call handoff_sdc,ctp_tile,func,$(RELEASE_TILE_RESULTS)/6_final.odb,)
	@$(call handoff_sdc,ctp_tile,shift,$(RELEASE_TILE_RESULTS)/6_final.odb,)
	$(call handoff_pins,ctp_tile)
	$(call handoff_manifest,ctp_tile)

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

# The block of RELEASE_TOP_RESULTS, whose GDS is merged with the release
# tile
TOP_HANDOFF_INPUTS = $(addprefix $(RELEASE_TOP_RESULTS)/,6_final.v 6_final.def 6_final.odb 6_final.gds) \
    $(foreach corner,SS TT FF,build/signoff/ctp/parasitics/$(corner).spef) \
    build/signoff/ctp/layout/final.def

# $(call handoff_top_view,CORNER,LEF). The SRAMs have a typical view only,
# which every corner reads.
handoff_top_view = echo "timing view ctp $(1)" && \
    VIEW_LIBERTY="$(call cell_liberty,$(call handoff_upper,$(1))) $(SRAM_LIBERTY) $(HANDOFF_TILE)/ctp_tile_$(1).lib" \
    VIEW_ODB=$(RELEASE_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP)/ctp_$(1).spef \
    VIEW_SDC=constraints/ctp.func.sdc VIEW_FREE_PORTS=scan_en \
    VIEW_CORNER=$(1) VIEW_LIB=$(HANDOFF_TOP)/ctp_$(1).lib VIEW_LEF=$(2) \
    $(call layout_session,flow/handoff/views.tcl,$(HANDOFF_LOGS)/ctp_$(1).lib.log)

handoff-top: handoff-tile
	@$(call handoff_need,$(TOP_HANDOFF_INPUTS))
	$(call handoff_layout,ctp,$(RELEASE_TOP_RESULTS),$(RELEASE_TOP_RESULTS)/6_final.gds)
	$(call handoff_spef,ctp,$(RELEASE_TOP_RESULTS))
	@$(call handoff_top_view,ss,$(HANDOFF_TOP)/ctp.lef)
	@$(call handoff_top_view,tt,)
	@$(call handoff_top_view,ff,)
	@$(call handoff_sdc,ctp,func,$(RELEASE_TOP_RESULTS)/6_final.odb,$(SRAM_LIBERTY) $(HANDOFF_TILE)/ctp_tile_ss.lib)
	@$(call handoff_sdc,ctp,shift,$(RELEASE_TOP_RESULTS)/6_final.odb,$(SRAM_LIBERTY) $(HANDOFF_TILE)/ctp_tile_ss.lib)
	$(call handoff_pins,ctp)
	$(call handoff_manifest,ctp)

# Both levels' abstracts and pin orders must stay those of release 1.3, byte
# for byte. Release 1.3's are written here from its layouts, which main
# builds, by the hand-off scripts of its own commit: the ECO tile's abstract
# as it stands, and the block's from release 1.3's routed block.
RELEASE_1_3_COMMIT := a213ae98035ae07ea13e276af5158e61a6319be9
RELEASE_1_3        := build/release_1_3
RELEASE_1_3_VIEWS   = $(RELEASE_1_3)/ctp_tile.lef $(RELEASE_1_3)/ctp_tile.pins.csv $(RELEASE_1_3)/ctp.lef $(RELEASE_1_3)/ctp.pins.csv

$(RELEASE_1_3)/views.tcl $(RELEASE_1_3)/pin_order.py &:
	@mkdir -p $(RELEASE_1_3)
	git show $(RELEASE_1_3_COMMIT):flow/handoff/views.tcl > $(RELEASE_1_3)/views.tcl
	git show $(RELEASE_1_3_COMMIT):flow/handoff/pin_order.py > $(RELEASE_1_3)/pin_order.py

$(RELEASE_1_3)/ctp_tile.lef: $(ECO_TILE)/ctp_tile.lef
	@mkdir -p $(RELEASE_1_3)
	cp $< $@

$(RELEASE_1_3)/ctp.lef: $(TOP_RESULTS)/6_final.odb $(RELEASE_1_3)/views.tcl
	@echo "release 1.3 block abstract $@"
	@VIEW_LIBERTY="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(ECO_TILE)/ctp_tile_ss.lib" \
	    VIEW_ODB=$< VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	    VIEW_SDC=constraints/ctp.func.sdc VIEW_FREE_PORTS=scan_en \
	    VIEW_CORNER=ss VIEW_LIB=$(RELEASE_1_3)/ctp_ss.lib VIEW_LEF=$@ \
	    $(call layout_session,$(RELEASE_1_3)/views.tcl,$(RELEASE_1_3)/ctp.lef.log)

$(RELEASE_1_3)/%.pins.csv: $(RELEASE_1_3)/%.lef $(RELEASE_1_3)/pin_order.py
	python3 $(RELEASE_1_3)/pin_order.py --lef $< --macro $* --out $@

.PHONY: release-1-3-views
release-1-3-views: $(RELEASE_1_3_VIEWS)

check-abstract: release-1-3-views
	@$(call handoff_need,$(HANDOFF_TILE)/ctp_tile.lef $(HANDOFF_TILE)/ctp_tile.pins.csv $(HANDOFF_TOP)/ctp.lef $(HANDOFF_TOP)/ctp.pins.csv)
	@for file in ctp_tile/ctp_tile.lef ctp_tile/ctp_tile.pins.csv ctp/ctp.lef ctp/ctp.pins.csv; do \
	    cmp $(HANDOFF)/$$file $(RELEASE_1_3)/$$(basename $$file) || \
	    { echo "handoff: $(HANDOFF)/$$file differs from release 1.3's $(RELEASE_1_3)/$$(basename $$file):"; \
	    diff $(RELEASE_1_3)/$$(basename $$file) $(HANDOFF)/$$file | head -20; exit 1; }; done
	@echo "abstracts and pin orders of the tile and the block equal to release 1.3's byte for byte"

.PHONY: clean-release-1-3
clean: clean-release-1-3
clean-release-1-3:
	rm -rf $(RELEASE_1_3)

# ------------------------------------------------------------------------------
# Reading the views back
# ------------------------------------------------------------------------------

# Views and GDS read back
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(HANDOFF_PLATFORM)/lef/fakeram7_64x256.lef

# $(call handoff_load,LEVEL,LEFS,LIBERTY)
define handoff_load
	@echo "reading back $(HANDOFF)/$(1)"
	@LOAD_LEVEL=$(1) LOAD_FOLDER=$(HANDOFF)/$(1) LOAD_LEFS="$(HANDOFF_LEFS) $(2)" \
	    LOAD_LIBERTY="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(3)" \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit flow/handoff/load_views.tcl > $(HANDOFF_LOGS)/$(1).load.log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/$(1).load.log; exit 1; }
	@grep -E "^LOAD|unannotated" $(HANDOFF_LOGS)/$(1).load.log
	@python3 flow/handoff/load_gds.py --gds $(HANDOFF)/$(1)/$(1).gds --top $(1) \
	    --size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(HANDOFF)/$(1)/$(1).lef) \
	    --empty fakeram7_64x256
endef

handoff-check: handoff-tile handoff-top
	$(call handoff_load,ctp_tile,,)
	$(call handoff_load,ctp,$(HANDOFF_TILE)/ctp_tile.lef,$(HANDOFF_TILE)/ctp_tile_ss.lib)

clean: clean-handoff
clean-handoff:
	rm -rf $(HANDOFF)
