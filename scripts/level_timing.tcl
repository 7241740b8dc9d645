# Timing of one level under a chosen cell library revision

proc level_log {text} {
    puts "level_timing: $text"
    flush stdout
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "level_timing: $variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path] || [file size $path] == 0} {
        error "level_timing: $variable names a missing or empty file: $path"
    }
    return $path
}

set level $::env(LEVEL_NAME)
set step $::env(LEVEL_STEP)
set corner $::env(LEVEL_CORNER)
set revision $::env(LEVEL_REVISION)
if {$level ni {ddc_tuner ddc_top}} { error "level_timing: LEVEL_NAME must be ddc_tuner or ddc_top, not $level" }
if {$step ni {view time}} { error "level_timing: LEVEL_STEP must be view or time, not $step" }
if {$step eq "view" && $level ne "ddc_tuner"} { error "level_timing: only the tuner has a timing view" }

# Read one corner's libraries
# The kit ships its SRAM views at -55 C for the fast corner, so they stand in at -40 C. The
# platform's copy of the cell libraries is the revision that sign-off reads, the kit's own the
# later one.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dirs [dict create platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib kit $kit/sg13g2_stdcell/lib]
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $cell_dirs $revision]} { error "level_timing: LEVEL_REVISION must be platform or kit, not $revision" }
if {![dict exists $corner_names $corner]} { error "level_timing: LEVEL_CORNER must be slow, typ or fast, not $corner" }
lassign [dict get $corner_names $corner] cell_corner sram_corner
set libraries [list [dict get $cell_dirs $revision]/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_$sram_corner.lib]
if {$level eq "ddc_top"} {
    lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
    lappend libraries [input_file LEVEL_TUNER_VIEW]
}
foreach library $libraries {
    if {![file readable $library]} { error "level_timing: missing library $library" }
    read_liberty $library
}
level_log "$level $revision $corner: read [llength $libraries] libraries of the $cell_corner corner"

# Link the routed netlist and read sign-off's extraction of this corner
set netlist [input_file LEVEL_NETLIST]
set spef [input_file LEVEL_SPEF]
read_verilog $netlist
if {[catch {link_design -no_black_boxes $level} linked] || !$linked} {
    error "level_timing: $level did not link, a cell is in no library: $linked"
}
read_spef $spef
level_log "$level $revision $corner: linked $netlist and read $spef"
worst_slack -max

# Write the tuner's view for the top
# As in the layout flow, the view is written from the functional constraints without the
# driving cell, which would count into every arc, and without the case analysis on scan_en and
# test_mode, so that one view serves both of the top's modes.
if {$step eq "view"} {
    set handle [open [input_file LEVEL_SDC]]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis)\s}]
    if {[llength $kept] != [llength $lines] - 3} {
        error "level_timing: expected one set_driving_cell and two set_case_analysis lines in $::env(LEVEL_SDC)"
    }
    set view_sdc [file rootname $::env(LEVEL_OUT)].sdc
    set handle [open $view_sdc w]
    puts $handle [join $kept \n]
    close $handle
    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
    set name [file rootname [file tail $::env(LEVEL_OUT)]]
    write_timing_model -library_name $name -cell_name $level $::env(LEVEL_OUT)
    if {![file exists $::env(LEVEL_OUT)]} { error "level_timing: no view was written to $::env(LEVEL_OUT)" }
    level_log "$level $revision $corner: wrote the view $::env(LEVEL_OUT)"
    exit
}

# Read the level's constraints behind the routed clock tree
set mode $::env(LEVEL_MODE)
set sdc [input_file LEVEL_SDC]
set ::clock_tree_built 1
with_output_to_variable messages "read_sdc $sdc"
# At the top the timer notes that case analysis stops at the tuner's view (STA-3793). The view
# holds the arcs of both modes for that reason, so the note alone is let through.
set noted 0
foreach line [split $messages \n] {
    if {$level eq "ddc_top" && [string match {*STA-3793*} $line]} {
        incr noted
        continue
    }
    if {[regexp {WARNING|ERROR|Error} $line]} {
        error "level_timing: $sdc is not clean: $line"
    }
}
set_propagated_clock [all_clocks]

# Report
set report_file $::env(LEVEL_OUT)
set report [open $report_file w]
puts $report "Timing of $level, $mode mode at the $cell_corner corner, $revision cell libraries"
puts $report "netlist: $netlist"
puts $report "parasitics: $spef"
puts $report "constraints: $sdc"
puts $report "libraries: [join $libraries {, }]"
puts $report "notes on case analysis at the tuner's view (STA-3793): $noted"
set figures {}
foreach {side label} {max setup min hold} {
    set slack [worst_slack -$side]
    if {$slack eq "" || [string match -nocase *inf* $slack] || abs($slack) > 1e20} {
        error "level_timing: no $label path is constrained"
    }
    dict set figures $label $slack
    puts $report [format "%s_wns %.4f\n%s_tns %.4f" $label $slack $label [total_negative_slack -$side]]
}
foreach {side label} {max setup min hold} {
    puts $report "\nWorst 10 $label paths (slack ns, start, end)"
    foreach path_end [lrange [find_timing_paths -path_delay $side -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack] 0 9] {
        puts $report [format "path %8.4f  %-60s %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}
puts $report "\nWorst setup path in full"
close $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report_file
set report [open $report_file a]
puts $report "\nWorst hold path in full"
close $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report_file
set report [open $report_file a]
puts $report "end of report"
close $report
level_log [format "%s %s %s %s: setup WNS %.3f ns, hold WNS %.3f ns" $level $revision $corner $mode \
    [dict get $figures setup] [dict get $figures hold]]
