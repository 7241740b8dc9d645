# Hardened blocks in a top

source [file join [file dirname [info script]] netlist.tcl]

# Clock tree delay inside a block, from its Liberty view: the earliest and the latest register
# arrival behind its clock pin, at the given input slew
proc block_insertion {library slew} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set found {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "$library has no ${kind}_clock_tree_path"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "$library has no template $template"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        set delay [lindex $delays end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            set low [lindex $slews [expr {$i - 1}]]
            set high [lindex $slews $i]
            if {$slew <= $high} {
                set part [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set delay [expr {[lindex $delays [expr {$i - 1}]] * (1 - $part) + [lindex $delays $i] * $part}]
                break
            }
        }
        lappend found $delay
    }
    return $found
}

# How far a block's clock pin comes ahead of the top registers' mean arrival in one scene, and
# the advance that it should have: the midpoint of the block's own earliest and latest register
# arrival, from its Liberty view at that scene's corner
proc block_advance {instance clock_pin library scene} {
    set pin [get_pins $instance/$clock_pin]
    lassign [clock_arrival $pin $scene] early late
    lassign [block_insertion $library [get_property $pin slew_max_rise]] inner_min inner_max
    set mean [mean_clock_arrival clk $scene]
    list [expr {$mean - ($early + $late) / 2}] [expr {($inner_min + $inner_max) / 2}] $mean
}

# Mean clock arrival at a block's own registers in one scene: the arrival at its clock pin plus
# the midpoint of the insertion delay that its Liberty view gives. The block's port budgets count
# from that time.
proc block_clock_reference {instance clock_pin library scene} {
    set pin [get_pins $instance/$clock_pin]
    lassign [clock_arrival $pin $scene] early late
    lassign [block_insertion $library [get_property $pin slew_max_rise]] inner_min inner_max
    expr {($early + $late) / 2 + ($inner_min + $inner_max) / 2}
}

# Advance of each block in each scene against its target, into a file and the log. libraries is a
# dict from scene to the block's Liberty view. Returns the largest miss.
proc report_block_advances {instances clock_pin libraries file} {
    set handle [open $file w]
    puts $handle [format "%-10s %-10s %8s %8s %8s" instance scene mean advance target]
    set worst 0.0
    dict for {scene library} $libraries {
        foreach instance $instances {
            lassign [block_advance $instance $clock_pin $library $scene] advance target mean
            set line [format "%-10s %-10s %8.3f %8.3f %8.3f" $instance $scene $mean $advance $target]
            puts $handle $line
            puts "clock: $line"
            set worst [expr {max($worst, abs($advance - $target))}]
        }
    }
    close $handle
    return $worst
}

# Put buffers in front of a block's clock pin, one at a time, while each brings its advance in the
# scene nearer to the target. Returns the buffers that stay.
proc delay_block_clock {instance clock_pin library scene buffers} {
    set block [ord::get_db_block]
    set pin [[$block findInst $instance] findITerm $clock_pin]
    set added 0
    while {$added < 4} {
        estimate_parasitics -placement
        lassign [block_advance $instance $clock_pin $library $scene] advance target
        if {$advance <= $target} break

        # Try each delay cell and keep the one that lands nearest the target, if any comes nearer
        set best ""
        set best_miss [expr {$advance - $target}]
        foreach buffer $buffers {
            set source [$pin getNet]
            set cell [insert_buffer -buffer_cell $buffer -load_pins [list $instance/$clock_pin]                 -buffer_name ${instance}_clock_delay -net_name ${instance}_clock_delayed]
            estimate_parasitics -placement
            set miss [expr {abs([lindex [block_advance $instance $clock_pin $library $scene] 0] - $target)}]
            set inst [$block findInst [get_full_name $cell]]
            set delayed [$pin getNet]
            $pin disconnect
            $pin connect $source
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $delayed
            if {$miss < $best_miss} {
                set best $buffer
                set best_miss $miss
            }
        }
        if {$best eq ""} break
        insert_buffer -buffer_cell $best -load_pins [list $instance/$clock_pin]             -buffer_name ${instance}_clock_delay -net_name ${instance}_clock_delayed
        incr added
    }
    estimate_parasitics -placement
    lassign [block_advance $instance $clock_pin $library $scene] advance target
    puts [format "clock: %s/%s behind %d delay buffers, advance %.3f ns against %.3f ns in %s" \
        $instance $clock_pin $added $advance $target $scene]
    return $added
}

# Move a group of block pins off the nets that reach them from their root, onto one new buffer
# that the root drives directly. Repair had buried them deep in a large fanout tree (a reset,
# say), where they take too long for their budget. The buffer and the root net are kept from
# later repairs, which would fold the buffer back into the tree where the timer sees slack to
# spare. The buffer's own net stays free for them.
proc split_block_pins {pins buffer name} {
    set block [ord::get_db_block]
    set iterms {}
    set root ""
    foreach name_pin $pins {
        set slash [string last / $name_pin]
        set iterm [[$block findInst [string range $name_pin 0 [expr {$slash - 1}]]] \
            findITerm [string range $name_pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        while 1 {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![master_is_buffer [[$driver getInst] getMaster]]} break
            set net [[cell_input [$driver getInst]] getNet]
        }
        if {$root ne "" && $net ne $root} {
            error "$name_pin has another root than [lindex $pins 0]"
        }
        set root $net
        lappend iterms $iterm
    }

    # Place the buffer at the pins' center and move the pins to it
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set master [[ord::get_db] findMaster $buffer]
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_output]
    [cell_output $cell] connect $output
    [cell_input $cell] connect $root
    foreach iterm $iterms {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
        remove_dead_net $old
    }
    $cell setDoNotTouch 1
    $root setDoNotTouch 1
    puts "split: [llength $iterms] pins from [$root getName] onto $name"
}

# Port budgets of a block from its own SDC, as a dict from port pattern to {max min}. The SDC
# runs in a safe interpreter that records set_input_delay and set_output_delay and passes
# over every other command.
proc block_budgets {sdc} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set reader [interp create -safe]
    $reader eval {
        set budgets [dict create]
        proc unknown {args} {}
        proc source {args} {}
        proc get_ports {patterns} { list ports $patterns }
        proc port_delay {arguments} {
            global budgets
            set patterns [lindex [lindex $arguments end] 1]
            for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
                set option [lindex $arguments $index]
                if {$option in {-max -min}} {
                    incr index
                    foreach pattern $patterns {
                        dict set budgets $pattern [string range $option 1 end] [lindex $arguments $index]
                    }
                } elseif {$option in {-clock -reference_pin}} {
                    incr index
                }
            }
        }
        proc set_input_delay {args} { port_delay $args }
        proc set_output_delay {args} { port_delay $args }
    }
    $reader eval $text
    set budgets [$reader eval {set budgets}]
    interp delete $reader
    if {![dict size $budgets]} {
        error "$sdc sets no port delay"
    }
    return $budgets
}

# Arrival and required time at a pin on the worst path through it in one scene, or nothing
proc pin_times {pin scene delay} {
    set name [get_full_name $pin]
    set path_ends [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]
    if {![llength $path_ends]} {
        return {}
    }
    set path_end [lindex $path_ends 0]
    foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            set arrival [get_property $point arrival]
            set slack [get_property $path_end slack]
            set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
            return [list $arrival $required]
        }
    }
    return {}
}

# Time that the top takes on its side of each block port, counted from the block's own clock
# reference in the scene (block_clock_reference), as the block's budgets count. At the slow
# scene that is the latest arrival at a block input, and the time from a block output to where
# the top's capture needs it. At the fast scene it is the earliest arrival at an input, and how
# long after the edge the top's hold needs an output to stay. Pins that the mode holds constant
# have no path and are left out. views is a dict from the two scenes to the block's Liberty view.
# Returns the worst margin.
proc check_block_budgets {instances budgets clock_pin views slow fast period file} {
    set handle [open $file w]
    puts $handle [format "%-24s %-4s %8s %8s %8s %8s %8s %8s" port side max used margin min used margin]
    set groups [dict create]
    set worst inf
    foreach instance $instances {
        set slow_reference [block_clock_reference $instance $clock_pin [dict get $views $slow] $slow]
        set fast_reference [block_clock_reference $instance $clock_pin [dict get $views $fast] $fast]
        foreach pin [get_pins $instance/*] {
            set name [get_property $pin name]
            set budget ""
            dict for {pattern limits} $budgets {
                if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                    set budget $limits
                }
            }
            if {$budget eq "" || [sta::is_clock $pin]} continue
            set late [pin_times $pin $slow max]
            set early [pin_times $pin $fast min]
            if {![llength $late] || ![llength $early]} continue
            set limit_max [expr {[dict exists $budget max] ? [dict get $budget max] : "inf"}]
            set limit_min [expr {[dict exists $budget min] ? [dict get $budget min] : "-inf"}]
            if {[get_property $pin direction] eq "input"} {
                set used_max [expr {[lindex $late 0] - $slow_reference}]
                set used_min [expr {[lindex $early 0] - $fast_reference}]
                set side in
            } else {
                set used_max [expr {$period + $slow_reference - [lindex $late 1]}]
                set used_min [expr {$fast_reference - [lindex $early 1]}]
                set side out
            }
            set setup_margin [expr {$limit_max - $used_max}]
            set hold_margin [expr {$used_min - $limit_min}]
            set group "$instance/[regsub {\[\d+\]$} $name {}]"
            set figures [list $side $limit_max $used_max $setup_margin $limit_min $used_min $hold_margin]
            if {[dict exists $groups $group]} {
                lassign [dict get $groups $group] - - old_max old_setup - old_min old_hold
                if {$setup_margin > $old_setup} {
                    lset figures 2 $old_max
                    lset figures 3 $old_setup
                }
                if {$hold_margin > $old_hold} {
                    lset figures 5 $old_min
                    lset figures 6 $old_hold
                }
            }
            dict set groups $group $figures
            set worst [expr {min($worst, $setup_margin, $hold_margin)}]
        }
    }
    dict for {group figures} $groups {
        puts $handle [format "%-24s %-4s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $group {*}$figures]
    }
    close $handle
    return $worst
}

# Put an antenna diode beside each input pin of the blocks and beside each gate that their
# outputs drive, placed toward the outside of the block. The blocks' abstracts carry no antenna
# areas, so the router's own check can't see what these nets need. Returns the diodes added.
proc protect_block_pins {instances diode_master offset} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster $diode_master]
    if {$diode eq "NULL"} {
        error "no diode master $diode_master"
    }
    set diode_pin ""
    foreach mterm [$diode getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set diode_pin [$mterm getName]
        }
    }
    set step [expr {round($offset * $micron)}]
    set count 0
    foreach name $instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no block $name"
        }
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set places {}
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gaps [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
                    [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
                switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
                    0 { set y [expr {[$outline yMin] - $step}] }
                    1 { set y [expr {[$outline yMax] + $step}] }
                    2 { set x [expr {[$outline xMin] - $step}] }
                    3 { set x [expr {[$outline xMax] + $step}] }
                }
                lappend places [list $x $y]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [net_loads $net] {
                    if {[[[$load getInst] getMaster] isBlock]} continue
                    lappend places [[$load getInst] getLocation]
                }
            }
            foreach place $places {
                set cell [odb::dbInst_create $block $diode antenna_block_$count]
                $cell setLocation {*}$place
                $cell setPlacementStatus PLACED
                [$cell findITerm $diode_pin] connect $net
                incr count
            }
        }
    }
    return $count
}

# Delay the top's side of each block input that arrives earlier than the block's minimum budget
# plus margin at the fast scene, counted from the block's own clock reference there, by one delay
# cell right before the block pin. The block's Liberty view times only its own hold, so
# repair_timing leaves the budget to this step. Returns the pins.
set ::budget_delay_count 0
proc pad_block_inputs {instances budgets clock_pin library fast margin delay_cell} {
    set padded {}
    foreach instance $instances {
        set reference [block_clock_reference $instance $clock_pin $library $fast]
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
            set name [get_property $pin name]
            set limit_min ""
            dict for {pattern limits} $budgets {
                if {[string match [string map {[ \\[ ] \\]} $pattern] $name] && [dict exists $limits min]} {
                    set limit_min [dict get $limits min]
                }
            }
            if {$limit_min eq ""} continue
            set early [pin_times $pin $fast min]
            if {![llength $early]} continue
            set used_min [expr {[lindex $early 0] - $reference}]
            if {$used_min - $limit_min >= $margin} continue
            set index [incr ::budget_delay_count]
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
                -buffer_name budget_delay_$index -net_name budget_delay_net_$index
            lappend padded [get_full_name $pin]
        }
    }
    return $padded
}

# Bring the top's side of each block output that drives a top output port within the block's
# output budget while repair runs. The top's own port budget leaves such a path slack to spare,
# so repair would leave it alone. Each path gets a path delay that it misses by the excess over
# the budget plus the margin. Returns the {pin port} pairs, whose exceptions go once repair is done.
proc hold_block_output_ports {instances budgets clock_pin library slow period margin} {
    set held {}
    foreach instance $instances {
        set reference [block_clock_reference $instance $clock_pin $library $slow]
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ne "output"} continue
            set name [get_property $pin name]
            set limit_max ""
            dict for {pattern limits} $budgets {
                if {[string match [string map {[ \\[ ] \\]} $pattern] $name] && [dict exists $limits max]} {
                    set limit_max [dict get $limits max]
                }
            }
            if {$limit_max eq ""} continue
            set path_ends [find_timing_paths -through $pin -path_delay max -scenes $slow -group_path_count 1]
            if {![llength $path_ends]} continue
            set port [get_property [lindex $path_ends 0] endpoint]
            if {![$port is_top_level_port]} continue
            lassign [pin_times $pin $slow max] arrival required
            set excess [expr {$period + $reference - $required - $limit_max + $margin}]
            if {$excess <= 0} continue

            # Set the delay once to learn the path's slack under it, then so that it misses by the excess
            set trial [lindex [pin_times $port $slow max] 0]
            set_max_delay -through $pin -to $port $trial
            set slack [get_property [lindex [find_timing_paths -through $pin -path_delay max -scenes $slow] 0] slack]
            unset_path_exceptions -through $pin -to $port
            set_max_delay -through $pin -to $port [expr {$trial - $slack - $excess}]
            lappend held [list $pin $port]
            puts [format "budget: %s to %s held %.3f ns tighter" [get_full_name $pin] [get_full_name $port] $excess]
        }
    }
    return $held
}

# Take off the path delays of hold_block_output_ports
proc release_block_output_ports {held} {
    foreach pair $held {
        lassign $pair pin port
        unset_path_exceptions -through $pin -to $port
    }
}
