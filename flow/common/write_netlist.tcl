# ==============================================================================
# write_netlist.tcl : netlist of a layout for the equivalence check
# ==============================================================================

read_db $::env(LAYOUT_ODB)

# Ports in LAYOUT_DROP_PORTS are removed, since the RTL only ties the scan
# outputs low.
set block [ord::get_db_block]
foreach pattern $::env(LAYOUT_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
