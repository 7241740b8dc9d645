# Flat timing across both levels

proc flat_log {text} {
    puts "flat: $text"
    flush stdout
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "flat: $variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path] || [file size $path] == 0} {
        error "flat: $variable names a missing or empty file: $path"
    }
    return $path
}

set out_dir $::env(FLAT_OUT)
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "time"}]
file mkdir $out_dir

# Estimate the unrouted top's wires
# The layout tool writes its placement estimate as a SPEF, so that the flat session, which links
# from Verilog and has no placement, can read the top like an extracted one. A library is read
# first because it sets the units that the SPEF is written in. A stage without a netlist of its
# own gets one written here.
if {$step eq "estimate"} {
    set database [input_file FLAT_TOP_DB]
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_db $database
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
    if {![file exists $::env(FLAT_TOP_SPEF)]} {
        error "flat: no estimate was written to $::env(FLAT_TOP_SPEF)"
    }
    if {[info exists ::env(FLAT_TOP_NETLIST)] && ![file exists $::env(FLAT_TOP_NETLIST)]} {
        write_verilog $::env(FLAT_TOP_NETLIST)
    }
    flat_log "wrote the placement estimate of $database to $::env(FLAT_TOP_SPEF)"
    exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_stage $::env(FLAT_TOP_STAGE)
set top_netlist [input_file FLAT_TOP_NETLIST]
set tuner_netlist [input_file FLAT_TUNER_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set tuner_spef [input_file FLAT_TUNER_SPEF]
set top_sdc [input_file FLAT_TOP_SDC]
set instances {u_tuner0 u_tuner1 u_tuner2 u_tuner3}
set scene_name ${mode}_$corner
if {$top_stage ni {placed grt routed}} {
    error "flat: FLAT_TOP_STAGE must be placed, grt or routed, not $top_stage"
}
set top_tree [expr {$top_stage ne "placed"}]

# Read one corner's libraries
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view. FLAT_CELL_LIBS
# names another folder of cell libraries, such as the one that sign-off reads.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir [expr {[info exists ::env(FLAT_CELL_LIBS)] && $::env(FLAT_CELL_LIBS) ne "" ?
    $::env(FLAT_CELL_LIBS) : "$kit/sg13g2_stdcell/lib"}]
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $corner_names $corner]} {
    error "flat: FLAT_CORNER must be slow, typ or fast, not $corner"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
set libraries [list \
    $cell_dir/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_$sram_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib]
foreach library $libraries {
    if {![file readable $library]} { error "flat: missing library $library" }
    read_liberty $library
}
flat_log "$scene_name: read [llength $libraries] libraries of the $cell_corner corner"

# Link the top with the one tuner module
read_verilog $tuner_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes ddc_top} linked] || !$linked} {
    error "flat: ddc_top did not link, a cell is in no library: $linked"
}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "ddc_tuner"} {
        error "flat: $instance is not an instance of ddc_tuner after linking"
    }
}
flat_log "$scene_name: linked ddc_top with [llength $instances] tuners"

# Read the parasitics of both levels
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $tuner_spef
}
flat_log "$scene_name: read $top_spef and $tuner_spef"

# Reduce the parasitics before the constraints are read, so that the timer's notes on them are
# not taken for faults of the SDC
worst_slack -max

# Read the top's constraints
# Once the top has its tree, the port budgets count from the mean clock arrival at the top's own
# registers, as in the top's own sign-off, so the tuners' registers are taken out of that mean.
namespace eval ::flat {}
proc ::flat::own_registers {latencies} {
    dict map {key pins} $latencies {
        dict filter $pins script {pin value} {
            expr {![string match u_tuner* [get_full_name $pin]]}
        }
    }
}
proc ::flat::after_source {command code result operation} {
    if {![string match *signoff/sdc.tcl* $command]} return
    foreach name {::clock_arrival::sinks ::clock_arrival::latencies} {
        if {[info commands $name] eq "" || [info commands ${name}_flat] ne ""} continue
        rename $name ${name}_flat
        proc $name {args} "::flat::own_registers \[${name}_flat {*}\$args\]"
    }
}
trace add execution source leave ::flat::after_source
set ::clock_tree_built $top_tree
if {[info commands tee] ne ""} {
    tee -variable messages "read_sdc $top_sdc"
} else {
    with_output_to_variable messages "read_sdc $top_sdc"
}
if {[regexp -line {^.*(WARNING|ERROR|Error).*$} $messages line]} {
    error "flat: $top_sdc is not clean: $line"
}
trace remove execution source leave ::flat::after_source

# Clock both levels
# The placed top has no clock tree, and its unbuffered clock net would reach the tuners' roots
# nanoseconds late with a slew to match. Each tuner tree is therefore timed from its root, which
# the net reaches at once with a 0.15 ns slew (the clock slew limit), and the top's registers are
# clocked ideally at the mean arrival at the tuners' registers, as the plan intends.
proc register_clock_pins {instance} {
    set pins {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $instance/* $name] || [string match *u_sram* $name]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}

if {$top_tree} {
    set_propagated_clock [all_clocks]
} else {
    foreach instance $instances {
        set roots [get_pins -of_objects [get_nets $instance/clk]]
        set_propagated_clock $roots
        set_assigned_transition 0.15 $roots
        set_assigned_delay -net -from [get_ports clk] -to $roots 0.0
    }
}
set tuner_mean {}
set all_tuner_pins {}
foreach instance $instances {
    set pins [register_clock_pins $instance]
    if {![llength $pins]} { error "flat: no register of $instance is clocked by clk" }
    dict set tuner_mean $instance [mean_arrival $pins]
    lappend all_tuner_pins {*}$pins
}
if {!$top_tree} {
    set_clock_latency [mean_arrival $all_tuner_pins] [get_clocks clk]
}
flat_log "$scene_name: mean clock arrival at the tuners' registers [join [lmap {instance time} $tuner_mean {format %s=%.3f $instance $time}] {, }] ns"

# Count the nets without parasitics
# Unconnected outputs, tie cells and nets held constant in this mode carry no timed signal and
# are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set port [expr {$pin eq "" ? [get_ports -quiet $name] : ""}]
    if {$pin eq "" && $port eq ""} { error "flat: no pin or port $name from the annotation report" }
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    if {$pin ne ""} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match *INF* $arrival]} continue
    }
    lappend unannotated $name
}

# Report the whole design
set period [get_property [get_clocks clk] period]
set report_file $out_dir/$scene_name.rpt
set report [open $report_file w]
puts $report "Flat timing of ddc_top, $mode mode at the $cell_corner corner"
puts $report "top: $top_stage, $top_netlist, $top_spef"
puts $report "tuner: $tuner_netlist, $tuner_spef, read at [join $instances {, }]"
puts $report "constraints: $top_sdc"
puts $report "libraries: [join $libraries {, }]"
if {!$top_tree} {
    puts $report "clock: top registers ideal at the tuners' mean arrival, tuner trees propagated from a 0.15 ns root slew"
} else {
    puts $report "clock: propagated through both levels"
}
puts $report [format "period %.6f ns" $period]
foreach {instance time} $tuner_mean {
    puts $report [format "tuner_clock_mean %s %.4f" $instance $time]
}
puts $report "unannotated_nets [llength $unannotated] [lrange $unannotated 0 19]"
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts $report [format "setup_wns %.4f\nsetup_tns %.4f\nhold_wns %.4f\nhold_tns %.4f" \
    $setup_wns [total_negative_slack -max] $hold_wns [total_negative_slack -min]]
flat_log [format "%s: setup WNS %.3f ns, hold WNS %.3f ns, %d unannotated nets" \
    $scene_name $setup_wns $hold_wns [llength $unannotated]]

# Compare each tuner's inside with its own sign-off
set data_pins [all_registers -data_pins]
foreach instance $instances {
    set ends [lsearch -all -inline -glob [lmap pin $data_pins {get_full_name $pin}] $instance/*]
    foreach inside_side {max min} {
        set path_end [lindex [find_timing_paths -path_delay $inside_side -to [get_pins $ends] -sort_by_slack] 0]
        puts $report [format "inside_%s_wns %s %.4f %s" [expr {$inside_side eq "max" ? "setup" : "hold"}] $instance \
            [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
}

# List the 20 worst paths of the side this corner judges
set side [expr {$corner eq "slow" ? "max" : "min"}]
puts $report "\nWorst 20 $side paths (slack ns, start, end)"
foreach path_end [lrange [find_timing_paths -path_delay $side -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack] 0 19] {
    puts $report [format "path %8.4f  %-60s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Time every tuner port
# A module pin is no node of the timing graph, so an input is timed at the tuner's own loads of
# the port's net and an output at the tuner's driver of it. The figures therefore count the short
# wire between the pin and that cell as outside. Loads that no check sees, such as antenna
# diodes, are left out. Each line gives the late and the early arrival and the slack, per edge.
proc boundary_cells {instance port direction} {
    set want [expr {$direction eq "input" ? "input" : "output"}]
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
        if {![string match $instance/* [get_full_name $pin]] || [get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq $want} { lappend found $pin }
    }
    return $found
}

proc pin_figures {pins} {
    set values {}
    foreach {side pick} {max max min min} {
        foreach edge {rise fall} {
            set arrival -
            set slack -
            foreach pin $pins {
                set pin_slack [get_property $pin slack_${side}_$edge]
                set pin_arrival [get_property $pin arrival_${side}_$edge]
                if {$pin_slack eq "" || [string match *INF* $pin_slack]} continue
                if {$pin_arrival eq "" || [string match *INF* $pin_arrival]} continue
                set arrival [expr {$arrival eq "-" ? $pin_arrival : [tcl::mathfunc::$pick $arrival $pin_arrival]}]
                set slack [expr {$slack eq "-" ? $pin_slack : min($slack, $pin_slack)}]
            }
            dict set values arrival_$side $edge $arrival
            dict set values slack_$side $edge $slack
        }
    }
    return [concat [dict values [dict get $values arrival_max]] [dict values [dict get $values slack_max]] \
        [dict values [dict get $values arrival_min]] [dict values [dict get $values slack_min]]]
}

puts $report "\nTuner ports (instance, pin, direction, arrival max rise/fall, slack max rise/fall,\
arrival min rise/fall, slack min rise/fall, worst $side path start and end)"
set boundary_worst {}
set boundary_slack {max {inf -} min {inf -}}
foreach instance $instances {
    foreach pin [lsort -dictionary [lmap pin [get_pins $instance/*] {get_full_name $pin}]] {
        set direction [get_property [get_pins $pin] direction]
        set port [string range $pin [string length $instance/] end]
        if {$port eq "clk"} continue
        set cells [boundary_cells $instance $port $direction]
        if {![llength $cells]} { error "flat: no cell of $instance is on the net of port $port" }
        set values [pin_figures $cells]
        foreach {slack_side index} {max 2 max 3 min 6 min 7} {
            set value [lindex $values $index]
            if {$value ne "-" && $value < [lindex [dict get $boundary_slack $slack_side] 0]} {
                dict set boundary_slack $slack_side [list $value $pin]
            }
        }
        set path_end [lindex [find_timing_paths -path_delay $side -through $cells -sort_by_slack] 0]
        if {$path_end eq ""} {
            set ends {- -}
        } else {
            set ends [list [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
            set slack [get_property $path_end slack]
            if {![dict exists $boundary_worst $instance,$direction]
                || $slack < [lindex [dict get $boundary_worst $instance,$direction] 0]} {
                dict set boundary_worst $instance,$direction [list $slack $cells]
            }
        }
        puts $report "port $instance $port $direction [join $values { }] [join $ends { }]"
    }
}

puts $report ""
dict for {slack_side worst} $boundary_slack {
    puts $report [format "boundary_%s_wns %s %s" [expr {$slack_side eq "max" ? "setup" : "hold"}] {*}$worst]
}

# Show the worst crossing path of each instance and direction in full
puts $report "\nWorst $side path across each tuner boundary"
dict for {key worst} $boundary_worst {
    puts $report "\n== $key"
    close $report
    report_checks -path_delay $side -through [lindex $worst 1] -fields {slew cap fanout} -digits 3 >> $report_file
    set report [open $report_file a]
}

# Time the demodulator's ready, which loads the output register directly
# Shift mode holds every scan flop on its chain input, so only the functional mode has the path.
if {$::env(FLAT_MODE) eq "func"} {
    set ready_end [lindex [find_timing_paths -path_delay $side -from [get_ports out_ready] -sort_by_slack] 0]
    if {$ready_end eq ""} {
        error "flat: no $side path starts at out_ready"
    }
    puts $report [format "out_ready_%s_slack %.4f %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $ready_end slack] [get_full_name [get_property $ready_end endpoint]]]
}

# Show the worst paths of the design in full
puts $report "\nWorst 3 $side paths in full"
close $report
report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report_file
set report [open $report_file a]
puts $report "end of report"
close $report

if {[llength $unannotated]} {
    error "flat: [llength $unannotated] nets have no parasitics, first [lindex $unannotated 0]"
}
flat_log "$scene_name: wrote $report_file"
