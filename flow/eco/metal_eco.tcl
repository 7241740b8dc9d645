# Metal-only ECO

source flow/common/stage.tcl
source flow/common/timing.tcl
source flow/common/spares.tcl

proc eco_log {text} {
    puts "eco: $text"
    flush stdout
}

foreach name {ECO_LEVEL ECO_START ECO_EDITS ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
set out $::env(ECO_OUT)
file mkdir $out

# Level settings
switch -- $::env(ECO_LEVEL) {
    ddc_tuner {
        source flow/tuner/settings.tcl
        set modes [list func $func_sdc shift $shift_sdc]
        set corners [list slow $libraries fast $fast_libraries]
        set scenes {func_slow func_fast shift_slow shift_fast}
        set power_netlist 1
    }
    ddc_top {
        source flow/top/settings.tcl
        set rc_settings $platform_dir/setRC.tcl
        set power_netlist 0
        # The scan gates hold every tuner's scan_in low in functional mode (STA-3793), as at route
        suppress_message STA 3793
    }
    default {
        error "eco: ECO_LEVEL is $::env(ECO_LEVEL), not ddc_top or ddc_tuner"
    }
}
set fill_cells [concat $decap_cells $filler_cells]

# Read the routed start
set start $::env(ECO_START)
open_stage [file dirname $start] [file rootname [file tail $start]] $libraries
foreach library $fast_libraries {
    read_liberty $library
}
source $rc_settings
set block [ord::get_db_block]

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc wire_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set shapes [$net getName] [list [$wire getLength] [$wire count] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

set start_places [cell_places $block]
set start_wires [wire_shapes $block]
eco_log "start $start: [dict size $start_places] cells, [dict size $start_wires] routed nets"

# Read the edit list
set edits {}
set handle [open $::env(ECO_EDITS)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words]} {
        lappend edits [list $number {*}$words]
    }
}
close $handle
if {![llength $edits]} {
    error "eco: $::env(ECO_EDITS) holds no edit"
}

# Check every edit before the first is made
# A spare's pins may go anywhere but its clock pin. Of any other cell only a load pin may move,
# from its net to another, so that the change stays one that spares and metal alone can make.
proc edit_pin {block inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        error "$inst_name has no signal pin $pin_name"
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        error "$inst_name/$pin_name is a clock pin"
    }
    return $iterm
}

set refusals {}
set new_nets {}
foreach edit $edits {
    set words [lassign $edit number operation]
    set where "line $number ($operation [join $words])"
    switch -- $operation {
        net {
            if {[llength $words] != 1} {
                lappend refusals "$where: net takes one name"
            } elseif {[$block findNet [lindex $words 0]] ne "NULL" || [lindex $words 0] in $new_nets} {
                lappend refusals "$where: net [lindex $words 0] exists already"
            } else {
                lappend new_nets [lindex $words 0]
            }
        }
        connect {
            if {[llength $words] != 3} {
                lappend refusals "$where: connect takes an instance, a pin and a net"
                continue
            }
            lassign $words inst_name pin_name net_name
            if {[catch {edit_pin $block $inst_name $pin_name} iterm]} {
                lappend refusals "$where: $iterm"
                continue
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL" && $net_name ni $new_nets} {
                lappend refusals "$where: no net $net_name"
                continue
            }
            if {$net ne "NULL" && [$net isSpecial]} {
                lappend refusals "$where: $net_name is a supply net"
                continue
            }
            if {[is_spare [$iterm getInst]]} continue
            set old [$iterm getNet]
            if {![$iterm isInputSignal]} {
                lappend refusals "$where: $inst_name is no spare, and $pin_name is not a load pin"
            } elseif {$old eq "NULL"} {
                lappend refusals "$where: $inst_name is no spare, and $pin_name is on no net to move from"
            } elseif {[$old getName] eq $net_name} {
                lappend refusals "$where: $inst_name/$pin_name is on $net_name already"
            }
        }
        disconnect {
            if {[llength $words] != 2} {
                lappend refusals "$where: disconnect takes an instance and a pin"
                continue
            }
            lassign $words inst_name pin_name
            if {[catch {edit_pin $block $inst_name $pin_name} iterm]} {
                lappend refusals "$where: $iterm"
            } elseif {![is_spare [$iterm getInst]]} {
                lappend refusals "$where: $inst_name is no spare, and only its load pins may move"
            } elseif {[$iterm getNet] eq "NULL"} {
                lappend refusals "$where: $inst_name/$pin_name is on no net"
            }
        }
        default {
            lappend refusals "$where: unknown edit $operation"
        }
    }
}
if {[llength $refusals]} {
    foreach refusal $refusals {
        eco_log "refused $refusal"
    }
    error "eco: $::env(ECO_EDITS): [llength $refusals] edits refused"
}

# Make the edits
# Nets are listed by the database's own names, which escape brackets, so that a net named in
# the list and found as a pin's old net counts once.
# Spares, their ties and tie nets are dont_touch, which the database enforces on every
# connection, so the flag is lifted around each edit and put back after it.
proc held_objects {iterm nets} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] {*}$nets] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    return $held
}

set_routing_layers -signal $signal_layers
global_route -start_incremental
set touched {}
foreach edit $edits {
    set words [lassign $edit number operation]
    switch -- $operation {
        net {
            odb::dbNet_create $block [lindex $words 0]
        }
        connect {
            lassign $words inst_name pin_name net_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            set net [$block findNet $net_name]
            set old [$iterm getNet]
            set held [held_objects $iterm [list $net]]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend touched [$old getName]
            }
            $iterm connect $net
            lappend touched [$net getName]
            foreach object $held {
                $object setDoNotTouch 1
            }
        }
        disconnect {
            lassign $words inst_name pin_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            set old [$iterm getNet]
            set held [held_objects $iterm {}]
            $iterm disconnect
            lappend touched [$old getName]
            foreach object $held {
                $object setDoNotTouch 1
            }
        }
    }
    eco_log "line $number: $operation [join $words]"
}
set touched [lsort -unique $touched]

# Check the nets that changed
set faults {}
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        lappend faults "$name has $drivers drivers"
    } elseif {$drivers == 0 && $loads > 0} {
        lappend faults "$name has $loads loads and no driver"
    } elseif {$drivers + $loads == 0 && $name in $new_nets} {
        lappend faults "$name was created and has no pin"
    }
}
if {[llength $faults]} {
    error "eco: after the edits, [join $faults {, }]"
}

# Take the changed nets' wires off
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
eco_log "[llength $touched] nets rerouted: [join $touched { }]"
write_db $out/eco_1_edit.odb

# Route the changed nets
# Antennas are cured with jumpers on the global routes alone, since a diode would add a cell. A
# pin that the router finds no access to (DRT-1231) is met by taking the named nets' wires off
# too, and routing once more.
global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt
repair_antennas $diode_cell -jumper_only
set route_options [list -output_drc $out/eco.drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
        set net [$block findNet $word]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend blocked $word
        }
    }
    if {![llength $blocked]} {
        error $message
    }
    eco_log "DRT-1231 on [join $blocked { }]: their wires are taken off and routed again"
    detailed_route {*}$route_options
}

# Check the route
detailed_route -check_only -output_drc $out/eco.check.rpt
set handle [open $out/eco.check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
eco_log "$markers router markers"
set antennas [check_antennas -report_file $out/eco.antenna.rpt]
eco_log "$antennas antenna violations"

# Compare the cells and wires with the start
set places [cell_places $block]
set added 0
set moved 0
dict for {name place} $places {
    if {![dict exists $start_places $name]} {
        eco_log "added cell $name ([lindex $place 0])"
        incr added
    } elseif {[dict get $start_places $name] ne $place} {
        eco_log "changed cell $name: [dict get $start_places $name] -> $place"
        incr moved
    }
}
set removed 0
foreach name [dict keys $start_places] {
    if {![dict exists $places $name]} {
        eco_log "removed cell $name"
        incr removed
    }
}
eco_log "cells: $added added, $removed removed, $moved moved or changed"
set wires [wire_shapes $block]
set neighbours {}
dict for {name shape} $wires {
    if {$name in $touched} continue
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shape} {
        lappend neighbours $name
    }
}
eco_log "[llength $neighbours] other nets' wires moved by the router[expr {[llength $neighbours] ? ": [join [lrange $neighbours 0 19] { }]" : ""}]"

# Save the layout before extraction, which drops the router's patches
write_db $out/eco.odb
write_def $out/eco.def
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
if {$power_netlist} {
    write_verilog -remove_cells $filler_cells -include_pwr_gnd $out/final.pg.v
}
eco_log "wrote $out/eco.odb, final.def and final.v"

# Time the extracted layout
extract_parasitics -ext_model_file $rc_rules
write_spef $out/final.spef
read_spef -name routed $out/final.spef
set failures [read_modes $modes $corners routed]
lappend failures {*}[reread_modes $modes]
if {[llength $failures]} {
    error "eco: constraints are not clean:\n[join $failures \n]"
}
report_scenes $scenes $out/eco.timing.rpt eco

if {$added || $removed || $moved || $markers || $antennas} {
    error "eco: not a clean metal-only change: $added cells added, $removed removed, $moved moved,\
        $markers router markers, $antennas antenna violations"
}
