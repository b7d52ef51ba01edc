# ==============================================================================
# load_views.tcl : reads one level's hand-off views back
# ==============================================================================

set level  $::env(LOAD_LEVEL)
set folder $::env(LOAD_FOLDER)

foreach lef $::env(LOAD_LEFS) {
    read_lef $lef
}
read_lef $folder/$level.lef

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "load: $folder/$level.lef holds no macro $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
    } else {
        incr signals
    }
}
puts [format "LOAD %s lef: %.3f x %.3f um, %d signal pins, %d supply pins" $level \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    $signals $supplies]

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

foreach corner {ss tt ff} {
    set library [read_liberty $folder/${level}_$corner.lib]
    set cell [get_lib_cells ${level}_$corner/$level]
    if {[llength $cell] == 0} {
        error "load: $folder/${level}_$corner.lib holds no cell $level"
    }

    # Buses are listed beside their bits, and only the bits are counted.
    set names [lmap pin [get_lib_pins ${level}_$corner/$level/*] { get_name $pin }]
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
            dict set buses $bus 1
        }
    }
    set bits [lmap name $names { if {[dict exists $buses $name]} continue; set name }]
    puts [format "LOAD %s liberty %s: %d ports" $level $corner [llength $bits]]
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------

foreach file $::env(LOAD_LIBERTY) {
    read_liberty $file
}
read_verilog $folder/$level.v
link_design $level
puts "LOAD $level netlist: [llength [get_cells *]] instances"

read_spef $folder/${level}_ss.spef
report_parasitic_annotation

foreach mode {func shift} {
    read_sdc $folder/$level.$mode.sdc
    puts "LOAD $level constraints $mode: [llength [all_clocks]] clocks"
}
