# Timing estimate of an ECO edit list before routing

foreach name {ECO_START ECO_EDITS ESTIMATE_REVISION ESTIMATE_CORNER ESTIMATE_TUNER_LIB ESTIMATE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "estimate: $name is not set"
    }
}
set revision $::env(ESTIMATE_REVISION)
set corner $::env(ESTIMATE_CORNER)

# Read one corner's libraries of the chosen revision
# The kit ships its SRAM views at -55 C for the fast corner, so they stand in at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dirs [dict create platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib kit $kit/sg13g2_stdcell/lib]
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C max} fast {fast_1p32V_m40C fast_1p32V_m55C min}}
if {![dict exists $cell_dirs $revision] || ![dict exists $corner_names $corner]} {
    error "estimate: revision $revision or corner $corner is unknown"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner check
read_db $::env(ECO_START)
foreach library [list [dict get $cell_dirs $revision]/sg13g2_stdcell_$cell_corner.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib $::env(ESTIMATE_TUNER_LIB)] {
    if {![file readable $library]} {
        error "estimate: missing library $library"
    }
    read_liberty $library
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/ddc_top.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the edit list
set edits {}
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words]} {
        lappend edits $words
    }
}
close $handle
# Time the load pins that move, and the drivers of existing nets that gain a load
set loads {}
set new_nets {}
foreach edit $edits {
    lassign $edit operation inst_name pin_name net_name
    if {$operation eq "net"} {
        lappend new_nets $inst_name
    } elseif {$operation eq "connect" && ![string match spare_* $inst_name]} {
        lappend loads $inst_name/$pin_name
    }
}
foreach edit $edits {
    lassign $edit operation inst_name pin_name net_name
    if {$operation ne "connect" || $net_name in $new_nets} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "estimate: no net $net_name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$pin ni $loads} {
                lappend loads $pin
            }
        }
    }
}
if {![llength $loads]} {
    error "estimate: $::env(ECO_EDITS) moves no load pin"
}

# Report the worst path through each pin that the list moves
proc worst_through {pins check} {
    set result {}
    foreach pin $pins {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $check -group_path_count 1]
        if {![llength $paths]} {
            error "estimate: no path through $pin"
        }
        set path [lindex $paths 0]
        dict set result $pin [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    return $result
}

estimate_parasitics -placement
set before [worst_through $loads $check]

# Make the edits on the placed cells, without routing
foreach edit $edits {
    lassign $edit operation inst_name pin_name net_name
    switch -- $operation {
        net {
            odb::dbNet_create $block $inst_name
        }
        connect {
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            set net [$block findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "estimate: no pin $inst_name/$pin_name or no net $net_name"
            }
            foreach object [list [$iterm getInst] [$iterm getNet] $net] {
                if {$object ne "NULL"} {
                    $object setDoNotTouch 0
                }
            }
            $iterm disconnect
            $iterm connect $net
        }
        default {
            error "estimate: unknown edit $operation"
        }
    }
}
estimate_parasitics -placement
set after [worst_through $loads $check]

# Write the table, with the half perimeter of every net that the list names
set handle [open $::env(ESTIMATE_OUT) w]
puts $handle "# $revision $corner, [expr {$check eq {max} ? {setup} : {hold}}] slack (ns) from placement parasitics"
puts $handle [format "%-28s %9s %9s %9s  %s" pin before after change path_after]
foreach pin $loads {
    lassign [dict get $before $pin] old
    lassign [dict get $after $pin] new from to
    puts $handle [format "%-28s %9.3f %9.3f %9.3f  %s -> %s" $pin $old $new [expr {$new - $old}] $from $to]
}
set nets {}
foreach edit $edits {
    if {[lindex $edit 0] eq "connect"} {
        lappend nets [lindex $edit 3]
    }
}
puts $handle "# net, pins, half perimeter (um)"
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set units [$block getDbUnitsPerMicron]
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    puts $handle [format "%-28s %4d %9.1f" $name [llength [$net getITerms]] $length]
}
close $handle
puts "estimate: wrote $::env(ESTIMATE_OUT)"
