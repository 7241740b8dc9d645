# ddc_top views for the chip

source flow/common/stage.tcl
source flow/top/settings.tcl

set view $::env(VIEW)
set out_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : $build_dir}]
file mkdir $out_dir

# Routed database
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "$build_dir/8_route.odb"}]
set database_dir [file dirname $database]
set database_stage [file rootname [file tail $database]]
puts "views: $view from $database"

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Layer and rectangle of every shape in a LEF pin or obstruction body
proc lef_shapes {body} {
    set shapes {}
    set layer ""
    foreach line [split $body \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            lappend shapes [list $layer $x0 $y0 $x1 $y1]
        }
    }
    return $shapes
}

# Whether the rectangles together cover a box
# The box is cut at every rectangle edge inside it, and each piece must lie in one rectangle.
proc covers {rectangles box} {
    lassign $box left bottom right top
    set xs [list $left $right]
    set ys [list $bottom $top]
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        foreach x [list $x0 $x1] { if {$x > $left && $x < $right} { lappend xs $x } }
        foreach y [list $y0 $y1] { if {$y > $bottom && $y < $top} { lappend ys $y } }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach rectangle $rectangles {
                lassign $rectangle x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}

# Text of a pin's group, up to its closing brace
proc pin_group {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { return "" }
    set depth 0
    set at [string first "\{" $text $start]
    while {[regexp -indices -start $at {[{}]} $text brace]} {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} { incr depth } else { incr depth -1 }
        incr at
        if {$depth == 0} { return [string range $text $start $at] }
    }
    return ""
}

proc report_check {name failure passed} {
    upvar failures failures
    if {$failure eq ""} {
        puts "views: check $name passed, $passed"
    } else {
        puts "views: check $name FAILED, $failure"
        lappend failures "$name: $failure"
    }
}

# Abstract
if {$view eq "lef"} {
    open_stage $database_dir $database_stage {}
    set lef $out_dir/ddc_top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set text [read_text $lef]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set failures {}

    # Check the outline
    set failure ""
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> lef_width lef_height]} {
        set failure "no SIZE in $lef"
    } elseif {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
        set failure "SIZE $lef_width x $lef_height um differs from the die ($width x $height um)"
    }
    report_check size $failure "$width x $height um"

    # Gather the pins
    set pins {}
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set body ""
        } elseif {$name ne "" && $line eq "  END $name"} {
            set use [expr {[regexp {\n\s*USE\s+(\w+)\s*;} \n$body -> word] ? $word : ""}]
            dict set pins $name [list $use [lef_shapes $body]]
            set name ""
        } elseif {$name ne ""} {
            append body $line \n
        }
    }

    # Check the signal pins against the ports of the netlist
    # Each port must come out on its own layer and at its own place, as the router left it.
    set missing {}
    set unplaced {}
    set moved {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr ports
        set name [$bterm getName]
        if {![dict exists $pins $name] || [lindex [dict get $pins $name] 0] ne "SIGNAL"} {
            lappend missing $name
            continue
        }
        set shapes [lindex [dict get $pins $name] 1]
        if {![llength $shapes]} {
            lappend unplaced $name
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set found 0
                foreach shape $shapes {
                    lassign $shape layer x0 y0 x1 y1
                    if {$layer eq [[$box getTechLayer] getName]
                        && abs($x0 - [ord::dbu_to_microns [$box xMin]]) < 0.001
                        && abs($y0 - [ord::dbu_to_microns [$box yMin]]) < 0.001
                        && abs($x1 - [ord::dbu_to_microns [$box xMax]]) < 0.001
                        && abs($y1 - [ord::dbu_to_microns [$box yMax]]) < 0.001} {
                        set found 1
                    }
                }
                if {!$found} { lappend moved $name }
            }
        }
    }
    set signals [llength [lsearch -all -index 0 [dict values $pins] SIGNAL]]
    set failure ""
    if {$ports == 0} {
        set failure "the database has no signal ports"
    } elseif {[llength $missing]} {
        set failure "no signal pin for [llength $missing] ports, first [lindex $missing 0]"
    } elseif {[llength $unplaced]} {
        set failure "no shape at [llength $unplaced] pins, first [lindex $unplaced 0]"
    } elseif {[llength $moved]} {
        set failure "layer or place differs at [llength [lsort -unique $moved]] pins, first [lindex $moved 0]"
    } elseif {$signals != $ports} {
        set failure "$signals signal pins for $ports ports"
    }
    report_check "signal pins" $failure "$ports ports, each a pin on its layer and place"

    # Check the keep-out on the west edge
    set keepout_bottom [expr {($height - $keepout_size) / 2}]
    set keepout [list 0 $keepout_bottom $keepout_size [expr {$keepout_bottom + $keepout_size}]]
    set obstructions {}
    if {[regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
        set obstructions [lef_shapes $body]
    }
    set open_layers {}
    foreach layer $keepout_layers {
        set rectangles [lmap shape [lsearch -all -inline -index 0 $obstructions $layer] { lrange $shape 1 end }]
        if {![covers $rectangles $keepout]} {
            lappend open_layers $layer
        }
    }
    set failure [expr {[llength $open_layers] ? "not obstructed on $open_layers" : ""}]
    report_check keep-out $failure [format "(%.2f %.2f) to (%.2f %.2f) um obstructed on %s" \
        {*}$keepout $keepout_layers]

    # Check the supply pins
    set failure ""
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $net]} {
            append failure "no pin $net. "
        } elseif {[lindex [dict get $pins $net] 0] ne $use} {
            append failure "$net is not USE $use. "
        } elseif {![llength [lindex [dict get $pins $net] 1]]} {
            append failure "$net has no shapes. "
        }
    }
    report_check supplies [string trim $failure] "VDD USE POWER and VSS USE GROUND"

    # Check that every supply shape lies at the die's edge
    # The chip feeds the grid only where the straps end on the block's edges, so a pin shape
    # further in than this is one that the chip's grid can't reach.
    set edge_reach 10.0
    set failure ""
    set counts {}
    foreach net {VDD VSS} {
        if {![dict exists $pins $net]} continue
        set shapes [lindex [dict get $pins $net] 1]
        set inner {}
        set layers {}
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            dict incr layers $layer
            if {$x1 <= $edge_reach + 0.001 || $x0 >= $width - $edge_reach - 0.001
                || $y1 <= $edge_reach + 0.001 || $y0 >= $height - $edge_reach - 0.001} continue
            lappend inner $shape
        }
        lappend counts "$net [llength $shapes] ([join [lmap {layer count} $layers { list $layer $count }] {, }])"
        if {[llength $inner]} {
            append failure "[llength $inner] of [llength $shapes] $net shapes farther in than $edge_reach um,\
                first [lindex $inner 0]. "
        }
    }
    report_check "supply edges" [string trim $failure] "shapes of [join $counts { and }] within $edge_reach um of the edge"

    if {[llength $failures]} {
        error "$lef fails [llength $failures] of 5 checks:\n[join $failures \n]"
    }
    puts "views: wrote $lef, $lef_width x $lef_height um, $ports signal pins"
    exit
}

# Timing model of one mode at one corner
# Only that corner's libraries are loaded, since with several corners the model takes the
# slow clock-to-output at every corner. The SRAM has no -40 C view, so its -55 C one stands in
# at the fast corner.
if {![regexp {^(func|shift)_(slow|typ|fast)$} $view -> mode corner]} {
    error "unknown view $view"
}
set corner_libraries [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${fifo_master}_slow_1p08V_125C.lib] \
    typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${fifo_master}_typ_1p20V_25C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${fifo_master}_fast_1p32V_m55C.lib]]
set tuner_view [expr {[info exists ::env(TUNER_VIEW)] ? $::env(TUNER_VIEW) : "build/ddc_tuner/ddc_tuner_$view.lib"}]
if {![file exists $tuner_view]} {
    error "missing tuner view $tuner_view"
}
puts "views: $view times the tuners with $tuner_view"
open_stage $database_dir $database_stage [concat [dict get $corner_libraries $corner] [list $tuner_view]]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build_dir/final.spef"}]
if {![file exists $spef]} {
    error "missing extraction $spef"
}
puts "views: $view reads $spef"
read_spef $spef

# Drop the driving cells
# write_timing_model would count the driving cell into every arc of the model.
set sdc_source [dict get $modes $mode]
set lines [split [read_text $sdc_source] \n]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped == 0} {
    error "$sdc_source has no set_driving_cell line to drop"
}
set sdc $out_dir/views.$view.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
puts "views: dropped $dropped set_driving_cell lines of $sdc_source"

# Time with the tree built
# Warnings of the timer are gathered from each step, for the log's summary.
set ::clock_tree_built 1
set messages ""
tee -variable messages -append "read_sdc $sdc"
set_propagated_clock [all_clocks]
tee -variable messages -append "report_checks -path_delay min_max -group_path_count 1 > $out_dir/views.$view.check.rpt"
set name ddc_top_$view
set model $out_dir/$name.lib
tee -variable messages -append "write_timing_model -library_name $name -cell_name ddc_top $model"
set warnings [lsort -unique [regexp -all -inline {WARNING [A-Z]+-[0-9]+} $messages]]
puts "views: warnings while timing: [expr {[llength $warnings] ? [join $warnings {, }] : {none}}]"

# Check the model's cell
set text [read_text $model]
if {![regexp {\n\s*cell\s*\(\s*"?ddc_top"?\s*\)\s*\{} $text]} {
    error "$model has no cell ddc_top"
}

# Check the insertion delay at the clock pin
# The chip takes the block's insertion delay from these two arcs. The figure is read at the
# first input transition of their table.
set clock_group [pin_group $text clk]
set insertion {}
foreach side {min max} {
    if {![regexp -indices "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;" $clock_group place]
        || ![regexp -start [lindex $place 1] {cell_rise\((\w+)\)\s*\{\s*values\("([^,"]+)[^\}]*\}\s*cell_fall\(\w+\)\s*\{\s*values\("([^,"]+)} \
            $clock_group -> template rise fall]} {
        error "$model has no ${side}_clock_tree_path at clk"
    }
    dict set insertion $side [tcl::mathfunc::$side $rise $fall]
}
if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^,\"\]+)" $text -> transition]} {
    error "$model has no table template $template"
}

# Check the arcs against the clock
# The views of each mode must time that mode's ports at clk.
set timed [dict create func {adc_data[0] out_data[0] cfg_valid} shift {scan_in[0] scan_out[0]}]
set found {}
foreach pin [concat {*}[dict values $timed]] {
    if {[regexp {related_pin\s*:\s*"clk"} [pin_group $text $pin]]} {
        lappend found $pin
    }
}
set missing {}
foreach pin [dict get $timed $mode] {
    if {$pin ni $found} { lappend missing $pin }
}
puts "views: arcs against clk at [expr {[llength $found] ? [join $found {, }] : {none of the checked ports}}]"
if {[llength $missing]} {
    error "$model has no arc against clk at $missing"
}

puts [format "views: %s insertion min/max at the clk pin %.3f/%.3f ns, at an input transition of %s ns" \
    $name [dict get $insertion min] [dict get $insertion max] $transition]
set pins [regexp -all {\n\s*pin\s*\(} $text]
puts [format "views: wrote %s with %d pins, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    $model $pins [worst_slack -max] [worst_slack -min]]
