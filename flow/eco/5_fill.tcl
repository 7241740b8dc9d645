# ddc_top ECO: put the fill back

set block [ord::get_db_block]
set db [ord::get_db]

# Boxes of the new cells, by row
set new_boxes [dict create]
foreach inst [new_insts $block] {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put back every fill and decap cell that no new cell overlaps, under its own name
set kept 0
set dropped 0
set handle [open $build_dir/eco_fill.txt]
while {[gets $handle line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            lassign $span low high
            if {$low < $x_max && $high > $x} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr kept
}
close $handle
stage_log "$kept fill and decap cells put back, $dropped taken by new cells"

# Fill what the new cells left open
filler_placement -prefix $new_fill_prefix [concat $decap_cells $filler_cells]
set refilled 0
foreach inst [$block getInsts] {
    if {[string match ${new_fill_prefix}* [$inst getName]]} {
        incr refilled
    }
}
stage_log "$refilled fill and decap cells in the gaps"
global_connect
check_placement -verbose
save_stage $build_dir eco_5_fill
