# ==============================================================================
# first_timing.tcl : release 1.5 timed at the 950 ps grade
# ==============================================================================

set out $::env(FIRST_OUT)

# ------------------------------------------------------------------------------
# Routed wire lengths
# ------------------------------------------------------------------------------

if {$::env(FIRST_STEP) eq "lengths"} {
    read_db $::env(FIRST_ODB)
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set lengths [open $out w]
    puts $lengths "net\tlength_um"
    foreach net [$block getNets] {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $micron}]
        puts $lengths [format "%s\t%.3f" [string map {\\ {}} [$net getName]] $length]
    }
    close $lengths
    puts "first timing: [llength [$block getNets]] nets of [$block getName] written"
    exit
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set level $::env(FIRST_LEVEL)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

foreach file $::env(FIRST_LIBERTY) {
    read_liberty $file
}

# The tile alone and the block with the views read sign-off's databases, so
# that the SRAMs and the tiles are blocks and stay out of the mean clock
# arrival that picks the ports' reference register, as at sign-off.
if {$level eq "flat"} {
    foreach file $::env(FIRST_NETLISTS) {
        read_verilog $file
    }
    link_design $::env(FIRST_DESIGN)
} else {
    read_db $::env(FIRST_DATABASE)
}

if {$level eq "tile"} {
    read_spef $::env(FIRST_TILE_SPEF)
} else {
    read_spef $::env(FIRST_TOP_SPEF)
}
if {$level eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $::env(FIRST_TILE_SPEF)
    }
}

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FIRST_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation

# ------------------------------------------------------------------------------
# Wire lengths by level
# ------------------------------------------------------------------------------

proc read_lengths {file} {
    set lengths [dict create]
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] name length
        dict set lengths $name $length
    }
    close $handle
    return $lengths
}

set tile_lengths [read_lengths $::env(FIRST_TILE_LENGTHS)]
set top_lengths  [read_lengths $::env(FIRST_TOP_LENGTHS)]

# Nets inside a tile copy take the tile database's wires. With the tile's
# views the tile has no nets, so only the top's wires count.
proc net_length {name} {
    global level tile_lengths top_lengths
    set name [string map {\\ {}} $name]
    if {$level eq "tile"} {
        set lengths $tile_lengths
    } elseif {[regexp {^u_tile[0-7]/(.*)$} $name -> local]} {
        set lengths $tile_lengths
        set name $local
    } else {
        set lengths $top_lengths
    }
    if {![dict exists $lengths $name]} {
        return ""
    }
    dict get $lengths $name
}

# ------------------------------------------------------------------------------
# Endpoints below zero slack
# ------------------------------------------------------------------------------

set check $::env(FIRST_CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set shift [expr {$check eq "setup" ? $::env(FIRST_SHIFT) : 0}]

# The paths are read back from the timer's JSON report, because its path
# objects sometimes refuse their points within a long session.
report_checks -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    -format json > $out.paths.json
set handle [open $out.paths.json]
set text [read $handle]
close $handle

set rows [open $out.paths.tsv w]
puts $rows "start\tend\tslack_950_ps\tslack_998_ps\twire_um\tnets\tnets_unmatched"
set count 0
set total 0.0
set unmatched_total 0
foreach entry [lrange [split [string map [list "\"type\": " \x01] $text] \x01] 1 end] {
    regexp {"startpoint": "([^"]*)"} $entry -> start
    regexp {"endpoint": "([^"]*)"} $entry -> end
    regexp {"slack": ([-+0-9.eE]+)} $entry -> slack
    set slack [expr {$slack * 1e12}]
    set stop [string first {"target_clock_path"} $entry]
    set data [string range $entry [string first {"source_path"} $entry] [expr {$stop < 0 ? "end" : $stop}]]
    set nets {}
    foreach {match name} [regexp -all -inline {"net": "([^"]*)"} $data] {
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    set wire 0.0
    set unmatched 0
    foreach name $nets {
        set length [net_length $name]
        if {$length eq ""} {
            incr unmatched
        } else {
            set wire [expr {$wire + $length}]
        }
    }
    puts $rows [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%d" $start $end $slack [expr {$slack + $shift}] \
        $wire [llength $nets] $unmatched]
    incr count
    set total [expr {$total + $slack}]
    incr unmatched_total $unmatched
}
close $rows

set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
set summary [open $out.summary w]
puts $summary [format "%s_wns_ps %.1f" $check [get_property $worst slack]]
puts $summary [format "%s_tns_ps %.1f" $check $total]
puts $summary [format "%s_failing %d" $check $count]
puts $summary [format "nets_unmatched %d" $unmatched_total]
close $summary

report_checks -path_delay $delay -group_path_count 20 -format end -digits 1 > $out.paths.rpt
report_checks -path_delay $delay -group_path_count 3 -fields {capacitance slew fanout} -digits 1 >> $out.paths.rpt

puts "first timing: $count $check endpoints below zero in [file tail $out]"

if {![info exists ::env(FIRST_BUDGETS)] || !$::env(FIRST_BUDGETS)} {
    exit
}

# ------------------------------------------------------------------------------
# Tile clock arrivals
# ------------------------------------------------------------------------------

# Mean late arrival at each tile's clk registers, clock gates aside
set period $::env(FIRST_PERIOD)
set uncertainty 30.0
foreach tile $tiles {
    set sum($tile) 0.0
    set registers($tile) 0
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(u_tile[0-7])/} $name -> tile]} {
        continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set sum($tile) [expr {$sum($tile) + [get_property $pin arrival_max_rise]}]
    incr registers($tile)
}

set budget [open $out.budget.tsv w]
puts $budget "group\tdirection\ttile\tpin\tleaf\tarrival_ps\tmean_ps\tslack_ps\ttop_ps"
foreach tile $tiles {
    set mean($tile) [expr {$sum($tile) / $registers($tile)}]
    puts $budget [format "mean\t-\t%s\t-\t-\t-\t%.3f\t-\t-" $tile $mean($tile)]
}

# ------------------------------------------------------------------------------
# Top's part at each tile pin
# ------------------------------------------------------------------------------

# The timer has no node of its own at a tile pin, so each pin is timed at
# the tile's port buffer: the loads of the net entering at an input, the
# driver of the net leaving at an output. The scan outputs leave through an
# assign, so their nets are found by that name.
set port_nets [dict create]
set handle [open $::env(FIRST_TILE_NETLIST)]
foreach {match port net} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} [read $handle]] {
    dict set port_nets $port $net
}
close $handle

proc port_leaves {tile port direction} {
    global port_nets
    set local [expr {[dict exists $port_nets $port] ? [dict get $port_nets $port] : $port}]
    set net [get_nets -quiet "$tile/$local"]
    if {$net eq ""} {
        return {}
    }
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend leaves $pin
        }
    }
    return $leaves
}

proc finite {value} {
    expr {![string match *INF* $value]}
}

# Input: latest arrival at the port buffers less the tile's mean
proc input_part {tile port} {
    global mean
    set worst ""
    foreach pin [port_leaves $tile $port input] {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {[finite $arrival] && ($worst eq "" || $arrival > [lindex $worst 1])} {
                set worst [list $pin $arrival ""]
            }
        }
    }
    if {$worst eq ""} {
        return ""
    }
    lassign $worst pin arrival
    list [get_full_name $pin] $arrival "-" [expr {$arrival - $mean($tile)}]
}

# Output: the period less uncertainty and slack, less the tile's own part,
# taken for each edge at the driver
proc output_part {tile port} {
    global mean period uncertainty
    set worst ""
    foreach pin [port_leaves $tile $port output] {
        foreach edge {rise fall} {
            set slack [get_property $pin slack_max_$edge]
            set arrival [get_property $pin arrival_max_$edge]
            if {![finite $slack] || ![finite $arrival]} {
                continue
            }
            set top [expr {($period - $uncertainty - $slack) - ($arrival - $mean($tile))}]
            if {$worst eq "" || $top > [lindex $worst 3]} {
                set worst [list [get_full_name $pin] $arrival $slack $top]
            }
        }
    }
    return $worst
}

set groups {
    tw      input  {tw_valid tw_first tw_et[*] cfg_apply}
    rp      input  {rp_valid rp_first rp_et[*]}
    rst_n   input  {rst_n}
    rho     input  {rho[*]}
    scan    input  {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
    results output {rgn_valid rgn_sum[*] row_valid row_sum[*] cl_valid cl_data[*]}
    scan    output {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
    ex_end  input  {ex_w_in[*] ex_e_in[*]}
    ex_end  output {ex_w_out[*] ex_e_out[*]}
}

set worst_pins {}
foreach {group direction patterns} $groups {
    foreach tile $tiles {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $tile/$pattern] {
                set name [get_full_name $pin]
                set port [string range $name [string length $tile/] end]

                # Exchange pins between tiles are measured in pairs below.
                if {$group eq "ex_end" && !(($tile eq "u_tile0" && [string match ex_w* $port]) ||
                                            ($tile eq "u_tile7" && [string match ex_e* $port]))} {
                    continue
                }

                set part [${direction}_part $tile $port]
                if {$part eq ""} {
                    puts $budget [format "%s\t%s\t%s\t%s\tnone\t-\t%.3f\t-\t-" $group $direction $tile $name $mean($tile)]
                    continue
                }
                lassign $part leaf arrival slack top
                puts $budget [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.3f" $group $direction $tile $name \
                    $leaf $arrival $mean($tile) $slack $top]
                set key "$group $direction"
                if {![dict exists $worst_pins $key] || $top > [lindex [dict get $worst_pins $key] 1]} {
                    dict set worst_pins $key [list $pin $top]
                }
            }
        }
    }
}

# Exchange between neighbours: tile A's east output feeds tile A+1's west
# input, and tile A+1's west output feeds tile A's east input.
for {set west 0} {$west < 7} {incr west} {
    set east [expr {$west + 1}]
    foreach {sender from receiver to} [list u_tile$west ex_e_out u_tile$east ex_w_in u_tile$east ex_w_out u_tile$west ex_e_in] {
        for {set bit 0} {$bit < 18} {incr bit} {
            set out_pin [get_pins "$sender/$from\[$bit\]"]
            set in_pin [get_pins "$receiver/$to\[$bit\]"]
            if {[get_full_name [get_nets -of_objects $out_pin]] ne [get_full_name [get_nets -of_objects $in_pin]]} {
                error "first timing: [get_full_name $out_pin] does not drive [get_full_name $in_pin]"
            }
            set driver [lindex [port_leaves $sender "$from\[$bit\]" output] 0]
            set wire ""
            foreach load [port_leaves $receiver "$to\[$bit\]" input] {
                foreach edge {rise fall} {
                    set sent [get_property $driver arrival_max_$edge]
                    set taken [get_property $load arrival_max_$edge]
                    if {[finite $sent] && [finite $taken] && ($wire eq "" || $taken - $sent > [lindex $wire 0])} {
                        set wire [list [expr {$taken - $sent}] [get_full_name $load]]
                    }
                }
            }
            set pair "[get_full_name $out_pin]>[get_full_name $in_pin]"
            if {$wire eq ""} {
                puts $budget [format "ex\tpair\t%s\t%s\tnone\t-\t-\t-\t-" $receiver $pair]
                continue
            }
            set skew [expr {$mean($sender) - $mean($receiver)}]
            set top [expr {[lindex $wire 0] + $skew}]
            puts $budget [format "ex\tpair\t%s\t%s\t%s>%s\t%.3f\t%.3f\t%s\t%.3f" $receiver $pair \
                [get_full_name $driver] [lindex $wire 1] [lindex $wire 0] $skew \
                [get_property $in_pin slack_max] $top]
            if {![dict exists $worst_pins "ex pair"] || $top > [lindex [dict get $worst_pins "ex pair"] 1]} {
                dict set worst_pins "ex pair" [list $in_pin $top]
            }
        }
    }
}
close $budget

# Worst path through the worst pin of each group, for tracing by hand
set traced $out.budget.rpt
close [open $traced w]
dict for {key found} $worst_pins {
    lassign $found pin top
    set handle [open $traced a]
    puts $handle [format "==== %s: %s, top's part %.1f ps" $key [get_full_name $pin] $top]
    close $handle
    report_checks -through $pin -path_delay max -digits 3 -fields {capacitance slew} -format full_clock_expanded >> $traced
}

# The reference register of the port budgets, early and late
set reference [lindex [at_mean_arrival clk] end]
set handle [open $traced a]
puts $handle "==== reference register [get_full_name $reference]"
close $handle
report_arrival -digits 1 $reference >> $traced

puts "first timing: tile pin budgets of [file tail $out] written"
