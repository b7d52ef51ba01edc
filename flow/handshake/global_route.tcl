# =============================================================================
# global_route.tcl : release 1.7 block, repair on rule-based estimates
# =============================================================================

# Wire estimates from the platform's layer values clock the feeder registers
# about 26 ps later than the extraction does, so the hold repair pads the
# tower inputs by several times what sign-off needs, and the delay cells
# fill the south strip. The estimates take the extraction rules instead,
# through the hook that CTP_ESTIMATE_HOOK names, before the repair of
# release 1.3.
source $::env(CTP_ESTIMATE_HOOK)

source [file join [file dirname [info script]] .. ctp global_route.tcl]
