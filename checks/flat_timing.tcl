# ==============================================================================
# flat_timing.tcl : block timing, flat or with the tile's views
# ==============================================================================

set out $::env(TIMING_OUT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set flat [expr {$::env(TIMING_VIEW) eq ""}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [concat $::env(TIMING_LIBERTY) $::env(TIMING_VIEW)] {
    read_liberty $file
}
foreach file $::env(TIMING_NETLISTS) {
    read_verilog $file
}
link_design ctp

read_spef $::env(TIMING_TOP_SPEF)

# Tile parasitics per copy
if {$flat} {
    foreach tile $tiles {
        read_spef -path $tile $::env(TIMING_TILE_SPEF)
    }
}

# With a built tree the port budgets count from the mean clock arrival over
# the registers in view, which differs between flat timing and the tile
# views. The model comparison therefore counts from the clock source.
set propagated [expr {$::env(TIMING_CLOCKS) eq "propagated"}]
set ::clock_tree_built [expr {$propagated && $::env(TIMING_PORTS_FROM) eq "mean"}]
read_sdc $::env(TIMING_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

report_parasitic_annotation

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Worst and total slack
proc endpoint_slacks {delay} {
    set worst inf
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -sort_by_slack \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        if {$worst eq "inf" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "inf"} {
        set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
        if {$end ne ""} {
            set worst [get_property $end slack]
        }
    }
    list $worst $total $failing
}

set summary [open $out.summary w]
foreach {check delay} {setup max hold min} {
    lassign [endpoint_slacks $delay] worst total failing
    puts $summary [format "%s_wns_ps %s" $check $worst]
    puts $summary [format "%s_tns_ps %.1f" $check $total]
    puts $summary [format "%s_failing %d" $check $failing]
}
close $summary

report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $out.paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out.paths.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $out.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out.paths.rpt

# ------------------------------------------------------------------------------
# Tile and block ports
# ------------------------------------------------------------------------------

# Slack at every tile pin
set ports [open $out.ports.tsv w]
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        puts $ports [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
    }
}
close $ports

# Slack at every block port
set ports [open $out.block.tsv w]
foreach port [get_ports *] {
    puts $ports [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $ports

# Slack at the enable pin of every clock gate of the top
set gates [open $out.gates.tsv w]
foreach pin [get_pins -hierarchical */ENA] {
    set name [get_full_name $pin]
    if {[string match u_tile* $name]} {
        continue
    }
    puts $gates [join [list $name [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
}
close $gates

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# A flat tile's clock pin has no timing node, so its arrival is taken at the
# earliest leaf pin on the tile's clock net.
if {$flat} {
    set arrivals [open $out.clock.tsv w]
    foreach clock {clk ring_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            puts $arrivals [join [list register $clock [get_full_name $pin] $cell \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
        }
        foreach tile $tiles {
            set first ""
            foreach pin [get_pins -of_objects [get_nets $tile/$clock]] {
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
                    continue
                }
                set late [get_property $pin arrival_max_rise]
                if {$first eq "" || $late < [lindex $first 1]} {
                    set first [list $pin $late [get_property $pin arrival_min_rise]]
                }
            }
            if {$first eq ""} {
                error "timing: the clock net $tile/$clock reaches no cell"
            }
            lassign $first pin late early
            puts $arrivals [join [list tile $clock [get_full_name $pin] ctp_tile $late $early] "\t"]
        }
    }
    close $arrivals
    report_clock_latency -clock clk -digits 1
}

puts "timing: [file tail $out] written"
