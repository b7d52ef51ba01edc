# ==============================================================================
# xcheck.mk : four-state reset check of the control outputs
# ==============================================================================

# tb/xcheck.py writes the source list, fills it in for {files} and the bench
# for {top}, and passes only on the bench's XCHECK PASS with exit status 0.
# Needs simulate from tools.mk.
XCHECK_SIMULATION = $(call simulate,{files},{top},--seed 1)
XCHECK_ECO_DESIGN ?= designs/ctp_eco.json
XCHECK_SPARE_ECO_DESIGN ?= designs/ctp_spare_eco.json

.PHONY: xcheck xcheck-eco xcheck-spare-eco
xcheck:
	python3 tb/xcheck.py -- $(XCHECK_SIMULATION)

# Release 1.1 from the patched copy, whose bench reads the copy's cases
xcheck-eco: eco-source
	python3 tb/xcheck.py --design $(XCHECK_ECO_DESIGN) --root $(ECO_SOURCE) --out build/tb/xcheck_eco \
	    -- $(XCHECK_SIMULATION)

xcheck-spare-eco: spare-eco-source
	python3 tb/xcheck.py --design $(XCHECK_SPARE_ECO_DESIGN) --root $(FLAG_SOURCE) --out build/tb/xcheck_spare_eco \
	    -- $(XCHECK_SIMULATION)

# Release 1.7 from its patched copy, which the grade's top shares
XCHECK_HANDSHAKE_DESIGN ?= designs/ctp_1_7.json

.PHONY: xcheck-handshake
xcheck-handshake: handshake-source
	python3 tb/xcheck.py --design $(XCHECK_HANDSHAKE_DESIGN) --root $(HANDSHAKE_SOURCE) --out build/tb/xcheck_handshake \
	    -- $(XCHECK_SIMULATION)
