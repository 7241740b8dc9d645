# Timing scenes and reports

source [file join [file dirname [info script]] netlist.tcl]

# Define a scene for every mode and corner and read each mode's SDC. modes is a list of
# {mode sdc} pairs and corners one of {corner libraries} pairs, all libraries read already, and
# parasitics the name of a SPEF read with read_spef -name, if any. A warning while reading is a
# name that matches nothing or a command that failed, so it is returned as a failure.
proc read_modes {modes corners {parasitics ""}} {
    set spef {}
    if {$parasitics ne ""} {
        set spef [list -spef $parasitics]
    }
    set failures {}
    foreach {mode sdc} $modes {
        set_mode $mode
        foreach {corner libraries} $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries {*}$spef
        }
        tee -variable messages "read_sdc $sdc"
        if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
            lappend failures "$mode: $line"
        }
    }
    set_mode [lindex $modes 0]
    return $failures
}

# Read each mode's SDC again once the tree is built, so that the port delays count from the
# registers' mean clock arrival
proc reread_modes {modes} {
    set ::clock_tree_built 1
    set failures {}
    foreach {mode sdc} $modes {
        set_mode $mode
        tee -variable messages "read_sdc $sdc"
        if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
            lappend failures "$mode: $line"
        }
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
    return $failures
}

# Early and late clock arrival at a pin in one scene, from the timer's own report
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            lappend found $early $late
        }
    }
    if {![llength $found]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

# Setup and hold figures of every scene, one line each, into a file and the log
proc report_scenes {scenes file label} {
    set handle [open $file w]
    set header [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    puts $handle $header
    puts "$label: $header"
    foreach scene $scenes {
        set line [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $handle $line
        puts "$label: $line"
    }
    close $handle
}

# Worst paths of one scene with their depth in cells
proc report_worst_paths {scene delay count file} {
    set path_ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count -sort_by_slack]
    set handle [open $file w]
    puts $handle [format "%8s  %5s  %-60s %s" slack depth start end]
    foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
        set depth 0
        foreach point [lrange [get_property $path_end points] 1 end] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                incr depth
            }
        }
        puts $handle [format "%8.3f  %5d  %-60s %s" [get_property $path_end slack] $depth \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $handle
}

# Clock pins of the registers that capture a macro's outputs
proc macro_capture_clocks {instance outputs} {
    set ends [get_fanout -from [get_pins $instance/$outputs] -endpoints_only -flat]
    set clocks {}
    foreach end $ends {
        set cell [get_cells -of_objects $end]
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} {
            lappend clocks [get_full_name $pin]
        }
    }
    return [lsort -unique $clocks]
}

# Least time by which a macro's clock comes ahead of the registers that capture its outputs, at
# the early and at the late edge and in every scene; below 0 the macro is clocked later than one
proc macro_clock_ahead {instance clock_pin captures scenes} {
    set ahead inf
    set worst ""
    foreach scene $scenes {
        lassign [clock_arrival [get_pins $instance/$clock_pin] $scene] macro_early macro_late
        foreach capture $captures {
            lassign [clock_arrival [get_pins $capture] $scene] early late
            foreach gap [list [expr {$early - $macro_early}] [expr {$late - $macro_late}]] {
                if {$gap < $ahead} {
                    set ahead $gap
                    set worst "$capture in $scene"
                }
            }
        }
    }
    return [list $ahead $worst]
}

# Hang a macro's clock pin higher up its tree, a level of the same polarity at a time, until it
# is ahead of every capture register by the margin. A level is passed over where the pin would
# break the fanout limit. Returns the time ahead that was reached.
proc advance_macro_clock {instance clock_pin outputs scenes margin max_fanout} {
    set block [ord::get_db_block]
    set captures [macro_capture_clocks $instance $outputs]
    if {![llength $captures]} {
        error "no register captures $instance/$outputs"
    }
    set iterm [[$block findInst $instance] findITerm $clock_pin]
    while 1 {
        estimate_parasitics -placement
        lassign [macro_clock_ahead $instance $clock_pin $captures $scenes] ahead worst
        puts [format "clock: %s/%s on %s is ahead of %d capture registers by %.3f ns at least (%s)" \
            $instance $clock_pin [[$iterm getNet] getName] [llength $captures] $ahead $worst]
        if {$ahead >= $margin} {
            return $ahead
        }

        # Climb to the next net of the same polarity with room for one more load
        set net [$iterm getNet]
        set inverted 0
        while 1 {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![master_is_repeater [[$driver getInst] getMaster]]} {
                error "$instance/$clock_pin reached the root of its tree and still lags $worst"
            }
            if {[master_is_inverter [[$driver getInst] getMaster]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[cell_input [$driver getInst]] getNet]
            if {!$inverted && [llength [net_loads $net]] < $max_fanout} break
        }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        remove_dead_net $old
    }
}

# Worst path through each of the given pins in one scene, a line each with its slack, start and
# end, into a file. A pin with no path is listed as such, and counted in the result.
proc report_pin_paths {pins scene delay file} {
    set handle [open $file w]
    puts $handle [format "%-24s %8s  %-48s %s" pin slack start end]
    set untimed 0
    foreach pin $pins {
        set path_ends [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]
        if {![llength $path_ends]} {
            puts $handle [format "%-24s %8s" [get_full_name $pin] none]
            incr untimed
            continue
        }
        set path_end [lindex $path_ends 0]
        puts $handle [format "%-24s %8.3f  %-48s %s" [get_full_name $pin] [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $handle
    return $untimed
}
