# ECO netlist and placement edits

source [file join [file dirname [info script]] .. common netlist.tcl]

proc is_start {inst} {
    return [expr {[odb::dbBoolProperty_find $inst eco_start] ne "NULL"}]
}

proc master_matches {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Mark a net for the router and take its old wires off
proc touch_net {net} {
    if {$net eq "NULL"} return
    if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
        odb::dbBoolProperty_create $net eco_touched 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc touched_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Net that a patch reference names: new:NAME, net:NAME, register:INST:PIN, macro:INST:PIN,
# port:NAME or const:0|1
proc eco_ref_net {block ref} {
    global eco_nets eco_prefix
    set kind [string range $ref 0 [expr {[string first : $ref] - 1}]]
    set rest [string range $ref [expr {[string first : $ref] + 1}] end]
    switch -- $kind {
        new {
            if {![dict exists $eco_nets $rest]} {
                set net [odb::dbNet_create $block ${eco_prefix}_[string map {eco_net_ net_} $rest]]
                dict set eco_nets $rest $net
            }
            return [dict get $eco_nets $rest]
        }
        net {
            set net [$block findNet $rest]
        }
        register - macro {
            set colon [string last : $rest]
            set inst [$block findInst [string range $rest 0 [expr {$colon - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for $ref"
            }
            set iterm [$inst findITerm [string range $rest [expr {$colon + 1}] end]]
            if {$iterm eq "NULL"} {
                error "eco: no pin for $ref"
            }
            set net [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $rest]
            if {$bterm eq "NULL"} {
                error "eco: no port for $ref"
            }
            set net [$bterm getNet]
        }
        const {
            set master [[ord::get_db] findMaster [expr {$rest ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set index [dict size $eco_nets]
            set tie [odb::dbInst_create $block $master ${eco_prefix}_tie_$index]
            set net [odb::dbNet_create $block ${eco_prefix}_tie_net_$index]
            [cell_output $tie] connect $net
            dict set eco_nets tie_$index $net
            return $net
        }
        default {
            error "eco: unknown reference $ref"
        }
    }
    if {$net eq "NULL"} {
        error "eco: $ref has no net in the database"
    }
    return $net
}

# Connect a pin, taking it off its old net first; both nets go to the router
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
        touch_net $old
    }
    $iterm connect $net
    touch_net $net
}

# Remove logic that drives nothing: gates whose outputs have no load but antenna diodes, back
# through their inputs. Registers, latches, clock gates and macros stay, and are returned.
proc remove_dead_logic {nets sequential} {
    set block [ord::get_db_block]
    set removed {}
    set kept {}
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set real 0
        set diodes {}
        foreach iterm [net_loads $net] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes [$iterm getInst]
            } else {
                incr real
            }
        }
        if {$real} continue
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[master_matches [$inst getMaster] $sequential]} {
                lappend kept [$inst getName]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                    touch_net [$iterm getNet]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        foreach diode $diodes {
            lappend removed [$diode getName]
            odb::dbInst_destroy $diode
        }
        odb::dbNet_destroy $net
    }
    return [list $removed $kept]
}

# Nets that carry the same signal as net through buffers and inverter pairs, root first
proc repeater_tree {net delay_masters} {
    set polarity 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {[master_matches $master $delay_masters] || ![master_is_repeater $master]} break
        set input [cell_input [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        if {[master_is_inverter $master]} {
            set polarity [expr {!$polarity}]
        }
        set net [$input getNet]
    }
    set tree {}
    set queue [list [list $net $polarity]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current flip
        set queue [lrange $queue 1 end]
        if {!$flip} {
            lappend tree $current
        }
        foreach iterm [net_loads $current] {
            set master [[$iterm getInst] getMaster]
            if {[master_matches $master $delay_masters] || ![master_is_repeater $master]} continue
            set output [cell_output [$iterm getInst]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend queue [list [$output getNet] [expr {[master_is_inverter $master] ? !$flip : $flip}]]
        }
    }
    return $tree
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of a tree whose driver lies nearest to a point and that has room for one more load
proc nearest_net {nets point limit} {
    lassign $point x y
    set best NULL
    set best_distance 1e18
    foreach net $nets {
        if {[$net isDoNotTouch] || [llength [net_loads $net]] >= $limit} continue
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            lassign [inst_center [$driver getInst]] dx dy
        } else {
            set bterm [lindex [$net getBTerms] 0]
            set box [$bterm getBBox]
            set dx [$box xMin]
            set dy [$box yMin]
        }
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Hold every start cell in place while the new ones are legalized
proc lock_start {block} {
    set saved {}
    foreach inst [$block getInsts] {
        if {![is_start $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED}} {
            lappend saved $inst
            $inst setPlacementStatus LOCKED
        }
    }
    return $saved
}

proc unlock_start {saved} {
    foreach inst $saved {
        $inst setPlacementStatus PLACED
    }
}

proc new_insts {block} {
    set insts {}
    foreach inst [$block getInsts] {
        if {![is_start $inst]} {
            lappend insts $inst
        }
    }
    return $insts
}
