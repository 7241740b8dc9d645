# ddc_top ECO: place the new cells

set block [ord::get_db_block]
set new [new_insts $block]

# Start each new cell at the centre of what it connects to
# Cells that connect only to other new cells follow them over a few passes. Nets with many
# loads, such as the clock and the reset, are left out, since they would pull every cell to the
# middle of the die.
for {set pass 0} {$pass < $centroid_passes} {incr pass} {
    foreach inst $new {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[llength [$net getITerms]] > $centroid_net_limit} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
                lassign [inst_center $other_inst] x y
                incr xs $x
                incr ys $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr xs [$box xMin]
                incr ys [$box yMin]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
set unplaced 0
foreach inst $new {
    if {![$inst isPlaced]} {
        puts "eco: [$inst getName] has no placed neighbour"
        incr unplaced
    }
}
if {$unplaced} {
    error "eco: $unplaced new cells could not be started"
}

# Take the fill out, keeping a list to put it back
set fill_list [open $build_dir/eco_fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
    if {![master_matches [$inst getMaster] $fill_masters]} continue
    lassign [$inst getLocation] x y
    puts $fill_list [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill_count
}
close $fill_list
stage_log "$fill_count fill and decap cells taken out"

# Legalize the new cells around the locked start
set locked [lock_start $block]
detailed_placement
unlock_start $locked
check_placement -verbose

stage_log "[llength $new] new cells placed, [llength $locked] start cells held"
save_stage $build_dir eco_2_place
