# Clock insertion delay and skew by level

proc clock_log {text} {
    puts "clock: $text"
    flush stdout
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "clock: $variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path] || [file size $path] == 0} {
        error "clock: $variable names a missing or empty file: $path"
    }
    return $path
}

set level $::env(CLOCK_LEVEL)
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
set instances {u_tuner0 u_tuner1 u_tuner2 u_tuner3}
if {$level ni {tuner top flat}} {
    error "clock: CLOCK_LEVEL must be tuner, top or flat, not $level"
}

# Read the slow corner's libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir [expr {[info exists ::env(CLOCK_CELL_LIBS)] && $::env(CLOCK_CELL_LIBS) ne "" ?
    $::env(CLOCK_CELL_LIBS) : "$kit/sg13g2_stdcell/lib"}]
set libraries [list $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
if {$level ne "top"} {
    lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
}
if {$level ne "tuner"} {
    lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
}
if {$level eq "top"} {
    lappend libraries [input_file CLOCK_TUNER_VIEW]
}
foreach library $libraries {
    if {![file readable $library]} { error "clock: missing library $library" }
    read_liberty $library
}
clock_log "$level: read [llength $libraries] libraries"

# Link the level
# The flat link reads the one tuner module under the top, as the flat timing does, and each
# instance takes the tuner's parasitics under its own path.
set design [expr {$level eq "tuner" ? "ddc_tuner" : "ddc_top"}]
set netlists {}
if {$level ne "top"} {
    lappend netlists [input_file CLOCK_TUNER_NETLIST]
}
if {$level ne "tuner"} {
    lappend netlists [input_file CLOCK_TOP_NETLIST]
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {[catch {link_design -no_black_boxes $design} linked] || !$linked} {
    error "clock: $design did not link, a cell is in no library: $linked"
}
if {$design eq "ddc_top"} {
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {$cell eq "" || [get_property $cell ref_name] ne "ddc_tuner"} {
            error "clock: $instance is not an instance of ddc_tuner after linking"
        }
    }
}

if {$level eq "tuner"} {
    set spef_files [list [input_file CLOCK_TUNER_SPEF]]
    read_spef [lindex $spef_files 0]
} else {
    set spef_files [list [input_file CLOCK_TOP_SPEF]]
    read_spef [lindex $spef_files 0]
    if {$level eq "flat"} {
        lappend spef_files [input_file CLOCK_TUNER_SPEF]
        foreach instance $instances {
            read_spef -path $instance [lindex $spef_files 1]
        }
    }
}
clock_log "$level: linked $design, read [join $spef_files {, }]"
worst_slack -max

# Read the level's constraints and propagate the clock
# The derates are taken off again, so that early and late arrivals agree and the spread of the
# figures is the tree's own. The top's helper reads the arrivals of a built tree.
set sdc [input_file CLOCK_SDC]
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk]] != 1} {
    error "clock: $sdc defines no clock clk"
}

# Count the nets without parasitics
# Unconnected outputs, tie cells and nets held constant carry no timed signal and are left out,
# as in the flat timing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set port [expr {$pin eq "" ? [get_ports -quiet $name] : ""}]
    if {$pin eq "" && $port eq ""} { error "clock: no pin or port $name from the annotation report" }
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
if {[llength $unannotated]} {
    error "clock: [llength $unannotated] nets have no parasitics, first [lindex $unannotated 0]"
}
clock_log "$level: every timed net is annotated"

# Sort the clock pins into groups
# The SRAMs' BIST clocks are tied off by their wrappers. Clock gates and the lockup latches are
# not edge-triggered registers and fall outside every group.
set groups {}
set sram_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {$reference eq "ddc_tuner" || [string match *BIST* [get_name $pin]]} continue
    if {[string match RM_IHPSG13_* $reference]} {
        lappend sram_pins $pin
        continue
    }
    if {[regexp {^(u_tuner[0-3])/} $name -> instance]} {
        dict lappend groups ${level}_$instance $pin
    } else {
        dict lappend groups ${level}_[expr {$level eq "flat" ? "top" : "registers"}] $pin
    }
}
set sram_count [dict get {tuner 1 top 8 flat 12} $level]
if {[llength $sram_pins] != $sram_count} {
    error "clock: [llength $sram_pins] SRAM clock pins found, $sram_count expected"
}
dict set groups ${level}_sram $sram_pins
if {$level ne "flat" && ![dict exists $groups ${level}_registers]} {
    error "clock: no register of $design is clocked by clk"
}
clock_log "$level: clock pins [join [lmap {group pins} $groups {format "%d in %s" [llength $pins] $group}] {, }]"
if {$level eq "flat"} {
    set every {}
    foreach instance [concat top $instances] {
        if {![dict exists $groups flat_$instance]} { error "clock: no register of $instance is clocked by clk" }
        lappend every {*}[dict get $groups flat_$instance]
    }
    dict set groups flat_registers $every
}

# Clock tree path of the tuner's timing view
# At the top the tuner is one cell, so its registers are reached at the clk pin's arrival plus
# the view's min and max clock tree paths, looked up at the pin's slew.
proc view_tree_paths {library} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    if {$start < 0} { error "clock: no clk pin in $library" }
    set paths {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        if {$at < 0} { error "clock: no ${kind}_clock_tree_path on clk in $library" }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "clock: no rise table for the ${kind}_clock_tree_path in $library"
        }
        set declared [string first "lu_table_template($template)" $text]
        if {$declared < 0 || ![regexp -start $declared {index_1\("([^"]*)"\)} $text -> index]} {
            error "clock: no template $template in $library"
        }
        dict set paths $kind [list [split $index ,] [split $values ,]]
    }
    return $paths
}

proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set position 0} {$position < $last && $slew > [lindex $index $position+1]} {incr position} {}
    set x0 [lindex $index $position]
    set x1 [lindex $index $position+1]
    set y0 [lindex $values $position]
    set y1 [lindex $values $position+1]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
        error "clock: the clock does not reach [get_full_name $pin]"
    }
    return $arrival
}

# Figures of each group
set figures {}
foreach {group pins} $groups {
    set arrivals [lmap pin $pins {pin_arrival $pin}]
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures $group [list [lindex $sorted 0] $mean [lindex $sorted end] [llength $pins] \
        [get_full_name [lindex $pins [lsearch -real $arrivals [lindex $sorted 0]]]] \
        [get_full_name [lindex $pins [lsearch -real $arrivals [lindex $sorted end]]]]]
}
set pin_figures {}
if {$level eq "top"} {
    set paths [view_tree_paths [input_file CLOCK_TUNER_VIEW]]
    foreach instance $instances {
        set pin [get_pins $instance/clk]
        set arrival [pin_arrival $pin]
        set slew [get_property $pin slew_max_rise]
        set early [expr {$arrival + [table_value [dict get $paths min] $slew]}]
        set late [expr {$arrival + [table_value [dict get $paths max] $slew]}]
        dict set figures top_$instance [list $early [expr {($early + $late) / 2.0}] $late 1 \
            "$instance/clk + min tree path" "$instance/clk + max tree path"]
        dict set pin_figures $instance [list $arrival $slew]
    }
}
if {$level eq "flat"} {
    foreach instance $instances {
        set roots [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
        set roots [lsearch -all -inline -glob [lmap pin $roots {get_full_name $pin}] $instance/*]
        if {![llength $roots]} { error "clock: no load of $instance/clk inside the tuner" }
        set root [get_pins [lindex $roots 0]]
        dict set pin_figures $instance [list [pin_arrival $root] [get_property $root slew_max_rise]]
    }
}

# Write the level's report
set report_file $out_dir/$level.rpt
set report [open $report_file w]
puts $report "Clock insertion of $design, level $level, slow corner 1.08 V 125 C, derates off"
puts $report "netlists: [join $netlists {, }]"
puts $report "parasitics: [join $spef_files {, }]"
puts $report "constraints: $sdc"
puts $report "libraries: [join $libraries {, }]"
foreach {instance values} $pin_figures {
    puts $report [format "tuner_clock_pin %s arrival %.4f slew %.4f" $instance {*}$values]
}
puts $report "\ngroup, pins, min, mean, max, skew (ns), earliest and latest pin"
foreach {group values} $figures {
    lassign $values low mean high count first last
    puts $report [format "group %-18s %6d %8.4f %8.4f %8.4f %8.4f  %s  %s" $group $count $low $mean $high \
        [expr {$high - $low}] $first $last]
}
puts $report ""
close $report
report_clock_skew -digits 4 >> $report_file
report_clock_latency -digits 4 >> $report_file
set report [open $report_file a]
puts $report "end of report"
close $report

# Write the figures for the summary
set figure_file $out_dir/$level.figures
set handle [open $figure_file w]
foreach {group values} $figures {
    lassign $values low mean high
    puts $handle [format "FIGURE clock_insertion_ns_%s %.4f %.4f %.4f" $group $low $mean $high]
    puts $handle [format "FIGURE clock_skew_ns_%s %.4f" $group [expr {$high - $low}]]
    clock_log [format "%s: %s insertion %.3f / %.3f / %.3f ns, skew %.3f ns" $level $group $low $mean $high \
        [expr {$high - $low}]]
}
close $handle
clock_log "$level: wrote $report_file"
