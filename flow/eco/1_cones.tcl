# ddc_top ECO: copy the changed cones

stage_log "reading the routed 1.0 database $start_db"
read_db $start_db
foreach library $libraries {
    read_liberty $library
}
set block [ord::get_db_block]
set db [ord::get_db]
source $cones_file

# Mark the start
foreach inst [$block getInsts] {
    odb::dbBoolProperty_create $inst eco_start 1
}

# Capture the 1.0 routing before the first edit, so that the router works on what changes
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Add the new registers as scan flops
set eco_nets [dict create]
foreach register $eco_registers {
    lassign $register name master pins
    if {![dict exists $scan_twin $master]} {
        error "eco: no scan twin for $master ($name)"
    }
    # The database keeps a bus bracket of a register's name escaped, as the netlist reader does
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] \
        [string map {[ \\[ ] \\]} $name]]
    foreach pin $pins {
        lassign $pin pin_name ref
        reconnect [$inst findITerm $pin_name] [eco_ref_net $block $ref]
    }
}
stage_log "[llength $eco_registers] registers added"

# Add the gates of their cones and of the changed SRAM inputs
set index 0
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}_$index]
    if {$inst eq "NULL"} {
        error "eco: could not add $master for $name"
    }
    foreach pin $pins {
        lassign $pin pin_name ref
        reconnect [$inst findITerm $pin_name] [eco_ref_net $block $ref]
    }
    incr index
}
stage_log "$index gates added"

# Move each changed endpoint to its new cone
set released {}
foreach endpoint $eco_endpoints {
    lassign $endpoint point ref
    set slash [string last / $point]
    set inst [$block findInst [string range $point 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $point"
    }
    set iterm [$inst findITerm [string range $point [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin for $point"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend released [$iterm getNet]
    }
    reconnect $iterm [eco_ref_net $block $ref]
}
stage_log "[llength $eco_endpoints] endpoints connected, [llength $released] of them taken off a 1.0 net"

# Remove what the old endpoints left driving nothing
lassign [remove_dead_logic $released $sequential_masters] removed kept
if {[llength $kept]} {
    error "eco: registers or macros left without a load: [join $kept]"
}
set handle [open $build_dir/eco_removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
stage_log "[llength $removed] dead cells removed, listed in $build_dir/eco_removed.txt"

# Check the new logic
set open 0
foreach inst [new_insts $block] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE}} {
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr open
        }
    }
}
if {$open} {
    error "eco: $open pins of the new cells are open"
}
save_stage $build_dir eco_1_cones
