# ==============================================================================
# rule.mk : release benches against both seed rules in Poppy
# ==============================================================================

# tb/rule_check.py builds the 1.0 and 1.1 benches on the RTL of both releases,
# four builds side by side on one thread each, and runs each bench's rule
# test once. The build is two-state, as the sign-off bench is.
RULE_THREADS    ?= 4
RULE_NEW_DESIGN ?= designs/ctp_eco.json

RULE_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal --top-module {top} \
    -f {files} --Mdir {folder} -j 1

.PHONY: check-rule
check-rule: eco-source
	python3 tb/rule_check.py --jobs $(RULE_THREADS) --tool-lines '^- ' \
	    --build '$(RULE_BUILD)' --run '{folder}/V{top}' \
	    --new-design $(RULE_NEW_DESIGN)
