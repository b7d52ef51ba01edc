# ==============================================================================
# pdn.tcl : tile supply grid with its pins on M5
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# M5 straps are supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M5

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
