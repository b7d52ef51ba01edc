# ==============================================================================
# handshake.mk : update handshake bench in Poppy
# ==============================================================================

# tests/handshake/handshake.py writes the source list of a patched copy,
# fills it in for {files} and the bench for {top}, and passes only on the
# bench's HANDSHAKE PASS with exit status 0. Needs simulate from tools.mk.
HANDSHAKE_SIMULATION = $(call simulate,{files},{top},--seed 1)

.PHONY: check-handshake check-handshake-release-1-5
# At release 1.7's two clk periods
check-handshake: handshake-source
	python3 tests/handshake/handshake.py --root $(HANDSHAKE_SOURCE) --out build/tb/handshake \
	    -- $(HANDSHAKE_SIMULATION)
	python3 tests/handshake/handshake.py --root $(HANDSHAKE_SOURCE) --out build/tb/handshake_950 \
	    -- $(HANDSHAKE_SIMULATION) +clk_period_ps=950

# Release 1.5's RTL, which fails the cases that release 1.7 repairs
check-handshake-release-1-5: spare-eco-source
	python3 tests/handshake/handshake.py --root $(FLAG_SOURCE) --out build/tb/handshake_1_5 \
	    -- $(HANDSHAKE_SIMULATION)
