# ==============================================================================
# export_level.tcl : netlist and estimated parasitics of a placed level
# ==============================================================================

# The cell library must come first, as it sets the units of the wire values.
foreach file $::env(EXPORT_LIBERTY) {
    read_liberty $file
}
read_db $::env(EXPORT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EXPORT_NETLIST)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Estimated parasitics
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)

if {![file exists $::env(EXPORT_SPEF)] || [file size $::env(EXPORT_SPEF)] == 0} {
    error "export: no parasitics written to $::env(EXPORT_SPEF)"
}
puts "export: [llength [[ord::get_db_block] getInsts]] instances"
