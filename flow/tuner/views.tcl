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

# Timing model of one corner, with only that corner's libraries loaded
# With several corners loaded the model takes the slow clock-to-output at every corner, and
# the SDC's driving cell would count into every arc, so neither is given here.
if {![dict exists $view_corners $view]} {
    error "unknown view $view"
}
open_stage $build $views_source [dict get $view_corners $view]
read_spef $build/final.spef

set handle [open $func_sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
    error "expected one set_driving_cell line in $func_sdc"
}
set sdc $build/views.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > $build/views.$view.check.rpt
set model $build/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $model

# Check the model
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp "cell\\s*\\(\\s*\"?$level\"?\\s*\\)" $text]} {
    error "$model has no cell $level"
}
set pins [regexp -all {\n\s*pin\s*\(} $text]
puts "views: wrote $model with $pins pins, worst setup slack [format %.3f [worst_slack -max]] ns"
