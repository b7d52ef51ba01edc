# ==============================================================================
# ctp_950.hold_eco.sdc : 950 ps grade constraints of the routed hold repair
# ==============================================================================

# Units in ps and fF

# The repair times the extracted top, so it takes sign-off's functional
# constraints without the margins that the flow keeps for its wire
# estimates. scan_en stays free, so that shift paths are repaired too.
source constraints/ctp_950.func.sdc

unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold   9 -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Hold margin
# ------------------------------------------------------------------------------

# 3 ps over sign-off's uncertainty, for the extraction's own spread
set_clock_uncertainty -hold 11 [all_clocks]
