# Extracted timing of the paths that an ECO edit list touches

foreach name {PATHS_NETLIST PATHS_SPEF PATHS_EDITS PATHS_REVISION PATHS_CORNER PATHS_TUNER_LIB PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "paths: $name is not set"
    }
}
foreach name {PATHS_NETLIST PATHS_SPEF PATHS_EDITS PATHS_TUNER_LIB} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        error "paths: $name names a missing or empty file: $::env($name)"
    }
}
set revision $::env(PATHS_REVISION)
set corner $::env(PATHS_CORNER)

# Read one corner's libraries of the chosen revision
# The kit ships its SRAM views at -55 C for the fast corner, so they stand in at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dirs [dict create platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib kit $kit/sg13g2_stdcell/lib]
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $cell_dirs $revision] || ![dict exists $corner_names $corner]} {
    error "paths: revision $revision or corner $corner is unknown"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
foreach library [list [dict get $cell_dirs $revision]/sg13g2_stdcell_$cell_corner.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib $::env(PATHS_TUNER_LIB)] {
    read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
link_design ddc_top
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/ddc_top.func.sdc
set_propagated_clock [all_clocks]

# Collect the load pins that the list moves and the drivers of the existing nets it joins
set pins {}
set new_nets {}
set handle [open $::env(PATHS_EDITS)]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    lassign $words operation inst_name pin_name net_name
    if {$operation eq "net"} {
        lappend new_nets $inst_name
    } elseif {$operation eq "connect"} {
        if {![string match spare_* $inst_name]} {
            lappend pins $inst_name/$pin_name
        }
        if {$net_name ni $new_nets} {
            set net [get_nets -quiet $net_name]
            if {$net eq ""} {
                error "paths: no net $net_name"
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend pins [get_full_name $driver]
            }
        }
    }
}
close $handle

# Report the worst setup and hold path through each pin
set handle [open $::env(PATHS_OUT) w]
puts $handle "# $revision $corner, $::env(PATHS_NETLIST), $::env(PATHS_SPEF)"
puts $handle [format "%-40s %9s %9s  %s" pin setup hold worst_setup_path]
foreach pin [lsort -unique $pins] {
    set row {}
    set through {}
    foreach check {max min} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $check -group_path_count 1]
        if {![llength $paths]} {
            error "paths: no path through $pin"
        }
        set path [lindex $paths 0]
        lappend row [get_property $path slack]
        if {$check eq "max"} {
            set through "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    puts $handle [format "%-40s %9.3f %9.3f  %s" $pin {*}$row $through]
}
close $handle
puts "paths: wrote $::env(PATHS_OUT)"
