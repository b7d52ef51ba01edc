# ==============================================================================
# checks.mk : tool commands of the project's own sign-off checks
# ==============================================================================

# Needs LAYPNR and simulate from tools.mk. The checks run on four threads,
# as the machine is shared.

CHECK_THREADS ?= 4

# $(call layout_session,SCRIPT,LOG): an OpenROAD Tcl script in laypnr, with
# its settings in the environment; the log keeps the output
layout_session = $(LAYPNR) -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# A hook that has laypnr's wire estimates take the extraction rules
# (ESTIMATE_RULES), a command of its own
ESTIMATE_RULES_HOOK := tools/estimate_rules.tcl

# Words of the scan shift simulation for checks/scan_shift.py, which fills
# in {files} and {top}: a four-state run of the stitched netlist with the
# kit's cell models, their timing checks and delays off
SCAN_SIMULATION = $(call simulate,{files},{top},-nospecify --threads $(CHECK_THREADS) --seed 1)

# $(call reference_libraries,LIBERTY): macros and blocks of the RTL's
# reference for the equivalence check, taken from their Liberty views
reference_libraries = $(foreach lib,$(1),--lib $(lib))
