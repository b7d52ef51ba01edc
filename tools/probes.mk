# ==============================================================================
# probes.mk : clock gate and tile port probes in Poppy
# ==============================================================================

# tb/probes.py fills in {files}, {top} and {folder}, builds the bench once
# with the probes bound, and runs the binary once for each run of the bench.
# poppy verilate is two-state, as the sign-off bench is. Poppy's closing
# lines, which begin with "- ", follow the bench's last line.
PROBE_THREADS    ?= 4
PROBE_ECO_DESIGN ?= designs/ctp_eco.json
PROBE_SPARE_ECO_DESIGN ?= designs/ctp_spare_eco.json

PROBE_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal -DCTP_PROBES --top-module {top} \
    -f {files} --Mdir {folder} -j $(PROBE_THREADS)

probe_check = python3 tb/probes.py --jobs $(PROBE_THREADS) --tool-lines '^- ' \
    --build '$(PROBE_BUILD)' --run '{folder}/V{top}' $(1)

.PHONY: check-probes check-probes-eco check-probes-spare-eco check-flag-mutants
check-probes:
	$(call probe_check,)

# Release 1.1 from the patched copy, with the case folder in every run
check-probes-eco: eco-source
	$(call probe_check,--design $(PROBE_ECO_DESIGN) --out build/tb/probes_eco)

check-probes-spare-eco: spare-eco-source
	$(call probe_check,--design $(PROBE_SPARE_ECO_DESIGN) --out build/tb/probes_spare_eco)

# Mutants of release 1.5's gate, each of which the bench must catch
FLAG_MUTANT_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal --top-module {top} \
    -f {files} --Mdir {folder} -j 1

check-flag-mutants: spare-eco-source
	python3 tb/flag_mutants.py --jobs $(PROBE_THREADS) --tool-lines '^- ' \
	    --build '$(FLAG_MUTANT_BUILD)' --run '{folder}/V{top}' --design $(PROBE_SPARE_ECO_DESIGN)

# Release 1.7 from its patched copy, which the grade's top shares
PROBE_HANDSHAKE_DESIGN ?= designs/ctp_1_7.json

.PHONY: check-probes-handshake
check-probes-handshake: handshake-source
	$(call probe_check,--design $(PROBE_HANDSHAKE_DESIGN) --out build/tb/probes_handshake)
