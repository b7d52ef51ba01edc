# ==============================================================================
# handoff.mk : hand-off views of the 950 ps grade
# ==============================================================================

# The grade is handed off as release 1.6 with the files of release 1.5's
# hand-off, from its signed-off layouts, and held to release 1.5's pins and
# pin orders. Like make handoff, it starts no layout step. This file is read
# before handoff.mk, so names from there are used in recipes only.
GRADE_HANDOFF      := build/handoff_950
GRADE_HANDOFF_LOGS := $(GRADE_HANDOFF)/logs
GRADE_HANDOFF_TILE := $(GRADE_HANDOFF)/ctp_tile
GRADE_HANDOFF_TOP  := $(GRADE_HANDOFF)/ctp

# Sign-off runs of the grade
GRADE_HANDOFF_TILE_SIGNOFF ?= build/signoff/ctp_tile_950
GRADE_HANDOFF_TOP_SIGNOFF  ?= build/signoff/ctp_950

.PHONY: handoff-grade handoff-grade-tile handoff-grade-top handoff-grade-check handoff-grade-compare \
    handoff-grade-arcs clean-handoff-grade
handoff-grade: handoff-grade-check
	@$(MAKE) --no-print-directory handoff-grade-compare
	@$(MAKE) --no-print-directory handoff-grade-arcs

# ------------------------------------------------------------------------------
# Views common to both levels
# ------------------------------------------------------------------------------

# $(call grade_handoff_layout,LEVEL,RESULTS)
define grade_handoff_layout
	@rm -rf $(GRADE_HANDOFF)/$(1) && mkdir -p $(GRADE_HANDOFF)/$(1) $(GRADE_HANDOFF_LOGS)
	cp $(2)/6_final.gds $(GRADE_HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(GRADE_HANDOFF)/$(1)/$(1).v
endef

# $(call grade_handoff_spef,LEVEL,RESULTS,SIGNOFF), with the DEF test of
# handoff_spef
define grade_handoff_spef
	@flow=$$(sed -e '/^#/d' -e 's/ + SPECIAL//' $(2)/6_final.def | sha256sum); \
	    signoff=$$(sed -e '/^#/d' -e 's/ + SPECIAL//' $(3)/layout/final.def | sha256sum); \
	    test "$$flow" = "$$signoff" || \
	    { echo "handoff: the parasitics in $(3) are not of the grade's final $(1); run its sign-off again"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/parasitics/$(call handoff_upper,$(corner)).spef \
	    $(GRADE_HANDOFF)/$(1)/$(1)_$(corner).spef && ) true
endef

# $(call grade_handoff_sdc,LEVEL,MODE,ODB,MACRO_LIBERTY)
grade_handoff_sdc = echo "constraints $(1) $(2), 950 ps" && \
    SDC_LIBERTY="$(call cell_liberty,SS) $(4)" SDC_ODB=$(3) SDC_IN=constraints/$(1)_950.$(2).sdc \
    SDC_OUT=$(GRADE_HANDOFF)/$(1)/$(1).$(2).sdc \
    $(call layout_session,flow/handoff/constraints.tcl,$(GRADE_HANDOFF_LOGS)/$(1).$(2).sdc.log)

# $(call grade_handoff_pins,LEVEL)
grade_handoff_pins = python3 flow/handoff/pin_order.py --lef $(GRADE_HANDOFF)/$(1)/$(1).lef --macro $(1) \
    --out $(GRADE_HANDOFF)/$(1)/$(1).pins.csv

# $(call grade_handoff_manifest,LEVEL)
grade_handoff_manifest = @cd $(GRADE_HANDOFF)/$(1) && { echo "file,size_bytes,sha256"; \
    for file in $$(ls | grep -v '^manifest\.'); do \
    echo "$$file,$$(stat -c %s $$file),$$(sha256sum $$file | cut -d ' ' -f 1)"; done; } > manifest.csv.new && \
    mv manifest.csv.new manifest.csv && echo "manifest $(GRADE_HANDOFF)/$(1)/manifest.csv"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# The grade tile's own views, with which the grade block was laid out and
# signed off
GRADE_HANDOFF_TILE_INPUTS = $(addprefix $(GRADE_SPARE_TILE_RESULTS)/,6_final.gds 6_final.v 6_final.def 6_final.odb) \
    $(GRADE_TILE_VIEWS) $(foreach corner,SS TT FF,$(GRADE_HANDOFF_TILE_SIGNOFF)/parasitics/$(corner).spef) \
    $(GRADE_HANDOFF_TILE_SIGNOFF)/layout/final.def

handoff-grade-tile:
	@$(call handoff_need,$(GRADE_HANDOFF_TILE_INPUTS))
	$(call grade_handoff_layout,ctp_tile,$(GRADE_SPARE_TILE_RESULTS))
	cp $(GRADE_TILE_LEF) $(GRADE_HANDOFF_TILE)/ctp_tile.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(GRADE_VIEW_$(call handoff_upper,$(corner))) \
	    $(GRADE_HANDOFF_TILE)/ctp_tile_$(corner).lib && ) true
	$(call grade_handoff_spef,ctp_tile,$(GRADE_SPARE_TILE_RESULTS),$(GRADE_HANDOFF_TILE_SIGNOFF))
	@$(call grade_handoff_sdc,ctp_tile,func,$(GRADE_SPARE_TILE_RESULTS)/6_final.odb,)
	@$(call grade_handoff_sdc,ctp_tile,shift,$(GRADE_SPARE_TILE_RESULTS)/6_final.odb,)
	$(call grade_handoff_pins,ctp_tile)
	$(call grade_handoff_manifest,ctp_tile)

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

GRADE_HANDOFF_TOP_INPUTS = $(addprefix $(GRADE_SPARE_TOP_RESULTS)/,6_final.gds 6_final.v 6_final.def 6_final.odb) \
    $(foreach corner,SS TT FF,$(GRADE_HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
    $(GRADE_HANDOFF_TOP_SIGNOFF)/layout/final.def

# $(call grade_handoff_top_view,CORNER,LEF), on the grade tile's hand-off
# views. The SRAMs have a typical view only, which every corner reads.
grade_handoff_top_view = echo "timing view ctp $(1), 950 ps" && \
    VIEW_LIBERTY="$(call cell_liberty,$(call handoff_upper,$(1))) $(SRAM_LIBERTY) $(GRADE_HANDOFF_TILE)/ctp_tile_$(1).lib" \
    VIEW_ODB=$(GRADE_SPARE_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(GRADE_HANDOFF_TOP)/ctp_$(1).spef \
    VIEW_SDC=constraints/ctp_950.func.sdc VIEW_FREE_PORTS=scan_en \
    VIEW_CORNER=$(1) VIEW_LIB=$(GRADE_HANDOFF_TOP)/ctp_$(1).lib VIEW_LEF=$(2) \
    $(call layout_session,flow/handoff/views.tcl,$(GRADE_HANDOFF_LOGS)/ctp_$(1).lib.log)

handoff-grade-top: handoff-grade-tile
	@$(call handoff_need,$(GRADE_HANDOFF_TOP_INPUTS))
	$(call grade_handoff_layout,ctp,$(GRADE_SPARE_TOP_RESULTS))
	$(call grade_handoff_spef,ctp,$(GRADE_SPARE_TOP_RESULTS),$(GRADE_HANDOFF_TOP_SIGNOFF))
	@$(call grade_handoff_top_view,ss,$(GRADE_HANDOFF_TOP)/ctp.lef)
	@$(call grade_handoff_top_view,tt,)
	@$(call grade_handoff_top_view,ff,)
	@$(call grade_handoff_sdc,ctp,func,$(GRADE_SPARE_TOP_RESULTS)/6_final.odb,$(SRAM_LIBERTY) $(GRADE_HANDOFF_TILE)/ctp_tile_ss.lib)
	@$(call grade_handoff_sdc,ctp,shift,$(GRADE_SPARE_TOP_RESULTS)/6_final.odb,$(SRAM_LIBERTY) $(GRADE_HANDOFF_TILE)/ctp_tile_ss.lib)
	$(call grade_handoff_pins,ctp)
	$(call grade_handoff_manifest,ctp)

# ------------------------------------------------------------------------------
# Reading the views back
# ------------------------------------------------------------------------------

# $(call grade_handoff_load,LEVEL,LEFS,LIBERTY)
define grade_handoff_load
	@echo "reading back $(GRADE_HANDOFF)/$(1)"
	@LOAD_LEVEL=$(1) LOAD_FOLDER=$(GRADE_HANDOFF)/$(1) LOAD_LEFS="$(HANDOFF_LEFS) $(2)" \
	    LOAD_LIBERTY="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(3)" \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit flow/handoff/load_views.tcl \
	    > $(GRADE_HANDOFF_LOGS)/$(1).load.log 2>&1 || { tail -20 $(GRADE_HANDOFF_LOGS)/$(1).load.log; exit 1; }
	@grep -E "^LOAD|unannotated" $(GRADE_HANDOFF_LOGS)/$(1).load.log
	@python3 flow/handoff/load_gds.py --gds $(GRADE_HANDOFF)/$(1)/$(1).gds --top $(1) \
	    --size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(GRADE_HANDOFF)/$(1)/$(1).lef) \
	    --empty fakeram7_64x256
endef

handoff-grade-check: handoff-grade-tile handoff-grade-top
	$(call grade_handoff_load,ctp_tile,,)
	$(call grade_handoff_load,ctp,$(GRADE_HANDOFF_TILE)/ctp_tile.lef,$(GRADE_HANDOFF_TILE)/ctp_tile_ss.lib)

# ------------------------------------------------------------------------------
# Release 1.5
# ------------------------------------------------------------------------------

# The grade keeps release 1.5's outlines and pins at both levels, so its pin
# orders must equal release 1.5's byte for byte. Its abstracts are held to
# release 1.5's in their pins and outline only, since their obstructions are
# written from the new layouts.
GRADE_HANDOFF_LEVELS := ctp_tile ctp

handoff-grade-compare:
	@$(call handoff_need,$(foreach level,$(GRADE_HANDOFF_LEVELS),$(GRADE_HANDOFF)/$(level)/$(level).lef \
	    $(GRADE_HANDOFF)/$(level)/$(level).pins.csv $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).pins.csv))
	@for level in $(GRADE_HANDOFF_LEVELS); do \
	    cmp $(HANDOFF)/$$level/$$level.pins.csv $(GRADE_HANDOFF)/$$level/$$level.pins.csv || \
	    { echo "handoff: $(GRADE_HANDOFF)/$$level/$$level.pins.csv differs from release 1.5's:"; \
	    diff $(HANDOFF)/$$level/$$level.pins.csv $(GRADE_HANDOFF)/$$level/$$level.pins.csv | head -20; exit 1; }; done
	@echo "pin orders of the tile and the block equal to release 1.5's byte for byte"
	@for level in $(GRADE_HANDOFF_LEVELS); do \
	    python3 flow/grade/lef_pins.py --old $(HANDOFF)/$$level/$$level.lef \
	    --new $(GRADE_HANDOFF)/$$level/$$level.lef --macro $$level || exit 1; done

# The block's arcs against release 1.5's, at each index point of release
# 1.5's tables. No bound is set, because the grade's new layout moves every
# port's registers and clock arrival.
handoff-grade-arcs:
	@$(call handoff_need,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ctp_$(corner).lib \
	    $(GRADE_HANDOFF_TOP)/ctp_$(corner).lib))
	@for corner in $(HANDOFF_CORNERS); do \
	    python3 checks/port_arcs.py --points --old $(HANDOFF_TOP)/ctp_$$corner.lib \
	    --new $(GRADE_HANDOFF_TOP)/ctp_$$corner.lib > $(GRADE_HANDOFF)/port_arcs_$$corner.txt || \
	    { cat $(GRADE_HANDOFF)/port_arcs_$$corner.txt; exit 1; }; \
	    awk -v corner=$$corner '/^largest move/ { print "port arcs " corner ": " $$0 } \
	    $$3 ~ /^[0-9]+$$/ { move = ($$4 < 0 ? -$$4 : $$4) > ($$5 < 0 ? -$$5 : $$5) ? $$4 : $$5; \
	    size = move < 0 ? -move : move; if (size > worst) { worst = size; group = $$1 " " $$2 " " move " ps" } } \
	    END { print "port arcs " corner ": largest in " group }' $(GRADE_HANDOFF)/port_arcs_$$corner.txt; done
	@echo "port arcs against release 1.5 in $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_HANDOFF)/port_arcs_$(corner).txt)"

clean: clean-handoff-grade
clean-handoff-grade:
	rm -rf $(GRADE_HANDOFF)
