# ==============================================================================
# buffer_classes.tcl : paths served by the top's hold and repair buffers
# ==============================================================================

set out $::env(CLASSES_OUT)

foreach file [concat $::env(CLASSES_LIBERTY) $::env(CLASSES_VIEW)] {
    read_liberty $file
}
read_verilog $::env(CLASSES_NETLIST)
link_design ctp
read_spef $::env(CLASSES_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Path through each buffer
# ------------------------------------------------------------------------------

# Hold buffers are judged on their worst hold path, repair buffers on their
# worst setup path. The path's delay through hold buffers is summed, so that
# the slack that the hold repair started from can be read off.
proc clock_arrival {pin delay} {
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    return [get_property $pin [expr {$delay eq "min" ? "arrival_min_rise" : "arrival_max_rise"}]]
}

# Clock pin of the cell that launches a path
proc clock_pin {pin} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach name {CLK clk} {
        set found [get_pins -quiet $cell/$name]
        if {[llength $found]} {
            return $found
        }
    }
    return ""
}

set table [open $out w]
puts $table [join {buffer cell kind start end start_clock end_clock slack_ps hold_delay_ps hold_buffers launch_ps capture_ps} "\t"]

set counted 0
foreach {kind pattern delay} {hold hold* min repair rebuffer* max} {
    foreach inst [get_cells -quiet $pattern] {
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay $delay \
                              -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            puts $table [join [list $name $cell $kind - - - - - - - - -] "\t"]
            incr counted
            continue
        }
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock   [get_property $path endpoint_clock]

        # Delay of the hold buffers along the path
        set hold_delay 0.0
        set hold_count 0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set pin_name [get_full_name $pin]
            if {[string match hold* $pin_name] && [string match */Y $pin_name] && $previous ne ""} {
                set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
                incr hold_count
            }
            set previous [get_property $point arrival]
        }

        # Launch clock at the start register, capture clock at the end's clock pin
        set launch ""
        if {![get_property $start is_port]} {
            set launch [clock_arrival [clock_pin $start] $delay]
        }
        set capture [clock_arrival [get_property $path endpoint_clock_pin] [expr {$delay eq "min" ? "max" : "min"}]]

        puts $table [join [list $name $cell $kind [get_full_name $start] [get_full_name $end] \
            [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
            [format %.2f [get_property $path slack]] [format %.2f $hold_delay] $hold_count \
            [expr {$launch eq "" ? "-" : [format %.1f $launch]}] \
            [expr {$capture eq "" ? "-" : [format %.1f $capture]}]] "\t"]
        incr counted
    }
}
close $table
puts "classes: $counted buffers written to [file tail $out]"
