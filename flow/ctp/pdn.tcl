# =============================================================================
# pdn.tcl : top power grid, M1 rails to M9 mesh
# =============================================================================

source [file join [file dirname [info script]] grid.tcl]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M5 and M6 straps are dense because the rails are thin and the median
# and sums draw most of the top's current in the north strip. M6 and M7 leave
# most of their tracks to the signals that cross the tiles.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.24  -pitch 6.48 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.24  -pitch 6.48 -offset 2.16

# Cut pitches keep the via arrays above M6 within the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# Tiles joined from M6
set tile_masters {}
foreach inst [macros_of "ctp_tile*"] {
  lappend tile_masters [[$inst getMaster] getName]
}

define_pdn_grid -name tiles -macro -cells [lsort -unique $tile_masters] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The SRAM supply pins run on M4, so M5 straps over each macro join them to
# the M6 straps.
set sram_masters {}
foreach inst [macros_of "fakeram*"] {
  lappend sram_masters [[$inst getMaster] getName]
}

define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
