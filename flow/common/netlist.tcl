# Netlist edits on the database

proc free_net_name {block stem} {
    set index 0
    while {[$block findNet ${stem}_$index] ne "NULL"} {
        incr index
    }
    return ${stem}_$index
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_is_tie {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        } else {
            incr inputs
        }
    }
    return [expr {$inputs == 0 && $outputs == 1}]
}

proc master_is_buffer {master} {
    set cells [get_lib_cells -quiet [$master getName]]
    return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

proc master_is_inverter {master} {
    set cells [get_lib_cells -quiet [$master getName]]
    return [expr {[llength $cells] && [get_property [lindex $cells 0] is_inverter]}]
}

proc master_is_repeater {master} {
    return [expr {[master_is_buffer $master] || [master_is_inverter $master]}]
}

# Whether a net carries a constant from a tie cell, through buffers and inverters
proc net_is_constant {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {[master_is_tie [$inst getMaster]]} {
        return 1
    }
    if {![master_is_repeater [$inst getMaster]]} {
        return 0
    }
    set input [[cell_input $inst] getNet]
    return [expr {$input ne "NULL" && [net_is_constant $input]}]
}

# Remove a net that drives nothing, with the tie cell, buffers and inverters that fed it
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] || [llength [net_loads $net]]} {
        return
    }
    set driver [net_driver $net]
    set upstream NULL
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[master_is_tie $master]} {
            odb::dbInst_destroy $inst
        } elseif {[master_is_repeater $master]} {
            set upstream [[cell_input $inst] getNet]
            odb::dbInst_destroy $inst
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    if {$upstream ne "NULL"} {
        remove_dead_net $upstream
    }
}
