# Tuner views for the top

source flow/common/stage.tcl
source flow/tuner/settings.tcl

set view $::env(VIEW)
file mkdir $build

# Abstract
if {$view eq "lef"} {
    open_stage $build $views_source {}
    set lef $build/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Check the outline, the supply pins and the blockages
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($micron)}]
    set height [expr {[$die dy] / double($micron)}]
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> lef_width lef_height]
        || abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
        error "abstract size differs from the die ($width x $height um)"
    }
    foreach supply {VDD VSS} {
        if {![regexp "PIN $supply\\s.*?USE (POWER|GROUND) ;.*?LAYER $supply_layer ;.*?END $supply" $text]} {
            error "supply pin $supply is not on $supply_layer"
        }
    }
    regexp {\n  OBS\n(.*?)\n  END} $text -> obstructions
    foreach layer $blocked_layers {
        if {![regexp "LAYER $layer ;\\s+RECT\\s+0 0 $lef_width $lef_height ;" $obstructions]} {
            error "the abstract does not block $layer over the outline"
        }
    }
    set signals [expr {[llength [$block getBTerms]] - 2}]
    if {[regexp -all {USE SIGNAL ;} $text] != $signals} {
        error "the abstract does not have the $signals signal pins"
    }
    puts "views: wrote $lef, $lef_width x $lef_height um, $signals signal pins, supplies on $supply_layer"
    exit
}

# Timing model of one mode at one corner, with only that corner's libraries loaded
# With several corners loaded the model takes the slow clock-to-output at every corner, and
# the SDC's driving cell would count into every arc, so neither is given here. The top's
# sign-off takes one view per corner for both of its modes, so that set is written from the
# functional constraints with scan_en and test_mode left free, which keeps the arcs of both.
if {![regexp {^(both|func|shift)_(slow|typ|fast)$} $view -> mode corner]} {
    error "unknown view $view"
}
open_stage $build $views_source [dict get $view_corners $corner]
read_spef $build/final.spef

set handle [open [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
    error "expected one set_driving_cell line in the $mode constraints"
}
if {$mode eq "both"} {
    set free [lsearch -all -inline -not -regexp $kept {^\s*set_case_analysis\s}]
    if {[llength $free] != [llength $kept] - 2} {
        error "expected two set_case_analysis lines in the functional constraints"
    }
    set kept $free
}
set sdc $build/views.$mode.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > $build/views.$view.check.rpt
set name [expr {$mode eq "both" ? "${level}_$corner" : "${level}_$view"}]
set model $build/$name.lib
write_timing_model -library_name $name -cell_name $level $model

# Check the model
# The views that serve shift mode must time the scan pins against the clock, and the set for
# both modes the scan enable and test mode too.
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp "cell\\s*\\(\\s*\"?$level\"?\\s*\\)" $text]} {
    error "$model has no cell $level"
}
set timed [dict create func {} shift {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} \
    both {scan_in[0] scan_in[1] scan_out[0] scan_out[1] scan_en test_mode}]
set missing {}
foreach pin [dict get $timed $mode] {
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$start < 0 || ![regexp {related_pin\s*:\s*"clk"} [string range $text $start $end]]} {
        lappend missing $pin
    }
}
if {[llength $missing]} {
    error "$model has no arc against clk at $missing"
}
set pins [regexp -all {\n\s*pin\s*\(} $text]
puts "views: wrote $model with $pins pins, worst setup slack [format %.3f [worst_slack -max]] ns"
