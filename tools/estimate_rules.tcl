# ==============================================================================
# estimate_rules.tcl : wire estimates from the extraction rules
# ==============================================================================

set_extraction_rules_file -flow $::env(ESTIMATE_RULES)
