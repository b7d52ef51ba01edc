# ==============================================================================
# handoff.mk : hand-off views of release 1.7 at 998 ps
# ==============================================================================

# Release 1.7's block is handed off with the files of release 1.5's hand-off,
# from its signed-off layout, and held to release 1.5's pins and pin order.
# The tile is release 1.5's, so its hand-off folder is copied from make
# handoff. Like make handoff, it starts no layout step. This file is read
# before handoff.mk's users, so names from there are used in recipes only.
HANDSHAKE_HANDOFF      := build/handoff_1_7
HANDSHAKE_HANDOFF_LOGS := $(HANDSHAKE_HANDOFF)/logs
HANDSHAKE_HANDOFF_TILE := $(HANDSHAKE_HANDOFF)/ctp_tile
HANDSHAKE_HANDOFF_TOP  := $(HANDSHAKE_HANDOFF)/ctp
HANDSHAKE_HANDOFF_TOP_SIGNOFF ?= build/signoff/ctp_1_7

.PHONY: handoff-handshake handoff-handshake-tile handoff-handshake-top handoff-handshake-check \
    handoff-handshake-compare handoff-handshake-arcs clean-handoff-handshake
handoff-handshake: handoff-handshake-check
	@$(MAKE) --no-print-directory handoff-handshake-compare
	@$(MAKE) --no-print-directory handoff-handshake-arcs

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

# Release 1.5's tile hand-off, file for file
handoff-handshake-tile:
	@$(call handoff_need,$(HANDOFF_TILE)/manifest.csv)
	@rm -rf $(HANDSHAKE_HANDOFF_TILE) && mkdir -p $(HANDSHAKE_HANDOFF) $(HANDSHAKE_HANDOFF_LOGS)
	cp -r $(HANDOFF_TILE) $(HANDSHAKE_HANDOFF_TILE)
	@tail -n +2 $(HANDSHAKE_HANDOFF_TILE)/manifest.csv | awk -F, '{ print $$3 "  " $$1 }' \
	    > $(HANDSHAKE_HANDOFF_LOGS)/ctp_tile.sha256
	@cd $(HANDSHAKE_HANDOFF_TILE) && sha256sum --quiet -c $(CURDIR)/$(HANDSHAKE_HANDOFF_LOGS)/ctp_tile.sha256
	@echo "tile hand-off of release 1.5 in $(HANDSHAKE_HANDOFF_TILE), its manifest checked"

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

HANDSHAKE_HANDOFF_TOP_INPUTS = $(addprefix $(HANDSHAKE_SPARE_TOP_RESULTS)/,6_final.gds 6_final.v 6_final.def 6_final.odb) \
    $(foreach corner,SS TT FF,$(HANDSHAKE_HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
    $(HANDSHAKE_HANDOFF_TOP_SIGNOFF)/layout/final.def

# $(call handshake_handoff_top_view,CORNER,LEF), on the tile's hand-off
# views. The SRAMs have a typical view only, which every corner reads.
handshake_handoff_top_view = echo "timing view ctp $(1), release 1.7" && \
    VIEW_LIBERTY="$(call cell_liberty,$(call handoff_upper,$(1))) $(SRAM_LIBERTY) $(HANDSHAKE_HANDOFF_TILE)/ctp_tile_$(1).lib" \
    VIEW_ODB=$(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(HANDSHAKE_HANDOFF_TOP)/ctp_$(1).spef \
    VIEW_SDC=constraints/ctp.func.sdc VIEW_FREE_PORTS=scan_en \
    VIEW_CORNER=$(1) VIEW_LIB=$(HANDSHAKE_HANDOFF_TOP)/ctp_$(1).lib VIEW_LEF=$(2) \
    $(call layout_session,flow/handoff/views.tcl,$(HANDSHAKE_HANDOFF_LOGS)/ctp_$(1).lib.log)

# $(call handshake_handoff_sdc,MODE)
handshake_handoff_sdc = echo "constraints ctp $(1), release 1.7" && \
    SDC_LIBERTY="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(HANDSHAKE_HANDOFF_TILE)/ctp_tile_ss.lib" \
    SDC_ODB=$(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.odb SDC_IN=constraints/ctp.$(1).sdc \
    SDC_OUT=$(HANDSHAKE_HANDOFF_TOP)/ctp.$(1).sdc \
    $(call layout_session,flow/handoff/constraints.tcl,$(HANDSHAKE_HANDOFF_LOGS)/ctp.$(1).sdc.log)

handoff-handshake-top: handoff-handshake-tile
	@$(call handoff_need,$(HANDSHAKE_HANDOFF_TOP_INPUTS))
	@rm -rf $(HANDSHAKE_HANDOFF_TOP) && mkdir -p $(HANDSHAKE_HANDOFF_TOP)
	cp $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.gds $(HANDSHAKE_HANDOFF_TOP)/ctp.gds
	cp $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.v $(HANDSHAKE_HANDOFF_TOP)/ctp.v
	@flow=$$(sed -e '/^#/d' -e 's/ + SPECIAL//' $(HANDSHAKE_SPARE_TOP_RESULTS)/6_final.def | sha256sum); \
	    signoff=$$(sed -e '/^#/d' -e 's/ + SPECIAL//' $(HANDSHAKE_HANDOFF_TOP_SIGNOFF)/layout/final.def | sha256sum); \
	    test "$$flow" = "$$signoff" || \
	    { echo "handoff: the parasitics in $(HANDSHAKE_HANDOFF_TOP_SIGNOFF) are not of release 1.7's final block; run its sign-off again"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDSHAKE_HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_upper,$(corner)).spef \
	    $(HANDSHAKE_HANDOFF_TOP)/ctp_$(corner).spef && ) true
	@$(call handshake_handoff_top_view,ss,$(HANDSHAKE_HANDOFF_TOP)/ctp.lef)
	@$(call handshake_handoff_top_view,tt,)
	@$(call handshake_handoff_top_view,ff,)
	@$(call handshake_handoff_sdc,func)
	@$(call handshake_handoff_sdc,shift)
	python3 flow/handoff/pin_order.py --lef $(HANDSHAKE_HANDOFF_TOP)/ctp.lef --macro ctp \
	    --out $(HANDSHAKE_HANDOFF_TOP)/ctp.pins.csv
	@cd $(HANDSHAKE_HANDOFF_TOP) && { echo "file,size_bytes,sha256"; \
	    for file in $$(ls | grep -v '^manifest\.'); do \
	    echo "$$file,$$(stat -c %s $$file),$$(sha256sum $$file | cut -d ' ' -f 1)"; done; } > manifest.csv.new && \
	    mv manifest.csv.new manifest.csv && echo "manifest $(HANDSHAKE_HANDOFF_TOP)/manifest.csv"

# ------------------------------------------------------------------------------
# Reading the views back
# ------------------------------------------------------------------------------

handoff-handshake-check: handoff-handshake-tile handoff-handshake-top
	@echo "reading back $(HANDSHAKE_HANDOFF_TOP)"
	@LOAD_LEVEL=ctp LOAD_FOLDER=$(HANDSHAKE_HANDOFF_TOP) LOAD_LEFS="$(HANDOFF_LEFS) $(HANDSHAKE_HANDOFF_TILE)/ctp_tile.lef" \
	    LOAD_LIBERTY="$(call cell_liberty,SS) $(SRAM_LIBERTY) $(HANDSHAKE_HANDOFF_TILE)/ctp_tile_ss.lib" \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit flow/handoff/load_views.tcl \
	    > $(HANDSHAKE_HANDOFF_LOGS)/ctp.load.log 2>&1 || { tail -20 $(HANDSHAKE_HANDOFF_LOGS)/ctp.load.log; exit 1; }
	@grep -E "^LOAD|unannotated" $(HANDSHAKE_HANDOFF_LOGS)/ctp.load.log
	@python3 flow/handoff/load_gds.py --gds $(HANDSHAKE_HANDOFF_TOP)/ctp.gds --top ctp \
	    --size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(HANDSHAKE_HANDOFF_TOP)/ctp.lef) \
	    --empty fakeram7_64x256

# ------------------------------------------------------------------------------
# Release 1.5
# ------------------------------------------------------------------------------

# The block keeps release 1.5's outline and pins, so its pin order must equal
# release 1.5's byte for byte. Its abstract is held to release 1.5's in its
# pins and outline only, since its obstructions are written from the new
# layout.
handoff-handshake-compare:
	@$(call handoff_need,$(HANDSHAKE_HANDOFF_TOP)/ctp.lef $(HANDSHAKE_HANDOFF_TOP)/ctp.pins.csv \
	    $(HANDOFF_TOP)/ctp.lef $(HANDOFF_TOP)/ctp.pins.csv)
	@cmp $(HANDOFF_TOP)/ctp.pins.csv $(HANDSHAKE_HANDOFF_TOP)/ctp.pins.csv || \
	    { echo "handoff: $(HANDSHAKE_HANDOFF_TOP)/ctp.pins.csv differs from release 1.5's:"; \
	    diff $(HANDOFF_TOP)/ctp.pins.csv $(HANDSHAKE_HANDOFF_TOP)/ctp.pins.csv | head -20; exit 1; }
	@echo "pin order of the block equal to release 1.5's byte for byte"
	python3 flow/grade/lef_pins.py --old $(HANDOFF_TOP)/ctp.lef --new $(HANDSHAKE_HANDOFF_TOP)/ctp.lef --macro ctp

# The block's arcs against release 1.5's, at each index point of release
# 1.5's tables, for the integration notes. No bound is set, because the new
# layout moves every port's registers and clock arrival.
handoff-handshake-arcs:
	@$(call handoff_need,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ctp_$(corner).lib \
	    $(HANDSHAKE_HANDOFF_TOP)/ctp_$(corner).lib))
	@for corner in $(HANDOFF_CORNERS); do \
	    python3 checks/port_arcs.py --points --old $(HANDOFF_TOP)/ctp_$$corner.lib \
	    --new $(HANDSHAKE_HANDOFF_TOP)/ctp_$$corner.lib > $(HANDSHAKE_HANDOFF)/port_arcs_$$corner.txt || \
	    { cat $(HANDSHAKE_HANDOFF)/port_arcs_$$corner.txt; exit 1; }; \
	    grep "^largest move" $(HANDSHAKE_HANDOFF)/port_arcs_$$corner.txt | sed "s/^/port arcs $$corner: /"; done
	@echo "port arcs against release 1.5 in $(foreach corner,$(HANDOFF_CORNERS),$(HANDSHAKE_HANDOFF)/port_arcs_$(corner).txt)"

clean: clean-handoff-handshake
clean-handoff-handshake:
	rm -rf $(HANDSHAKE_HANDOFF)
