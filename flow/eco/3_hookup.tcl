# ddc_top ECO: clock, shared nets and scan of the new cells

set block [ord::get_db_block]
set new [new_insts $block]
set new_flops {}
foreach inst $new {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}

# Hang each new flop on the nearest leaf of the clock tree that has room
# The tree's leaves are held to Liberty's fanout limit, so a leaf takes a new flop only below it.
# A net that also feeds clock buffers lies higher in the tree and would clock the flop about
# 0.5 ns early, so only nets that drive flops alone count as leaves.
set clock_root [[$block findBTerm $clock_net] getNet]
set leaves {}
foreach net [repeater_tree $clock_root $delay_masters] {
    set flops 0
    set others 0
    foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        } else {
            incr others
        }
    }
    if {$flops && !$others} {
        lappend leaves $net
    }
}
foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ne $clock_root} {
        error "eco: [$flop getName] is not clocked by $clock_net"
    }
    set leaf [nearest_net $leaves [inst_center $flop] $max_fanout]
    if {$leaf eq "NULL"} {
        error "eco: no clock leaf has room for [$flop getName]"
    }
    reconnect $clock_pin $leaf

    # Move the flop to its leaf's buffer
    # The leaves near the requantizer fill up, and a flop left 150 um from its leaf buffer
    # broke the clock slew limit. Its data wires stretch instead, where setup has room.
    lassign [inst_center [[net_driver $leaf] getInst]] x y
    $flop setLocation $x $y
}
stage_log "[llength $new_flops] new flops on [llength $leaves] clock leaves"

# Take shared signals from the nearest point of their repeater trees
# The cones name a signal at its source. The reset and other signals that 1.0 already buffers
# are then taken where their trees pass the new cell.
set moved_loads 0
foreach inst $new {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $clock_root} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && ![is_start [$driver getInst]]} continue
        set tree [repeater_tree $net $delay_masters]
        if {[llength $tree] < 2} continue
        set best [nearest_net $tree [inst_center $inst] $max_fanout]
        if {$best ne "NULL" && $best ne $net} {
            reconnect $iterm $best
            incr moved_loads
        }
    }
}
stage_log "$moved_loads new loads moved onto nearer repeaters"

# Scan enable from the nearest point of its tree
set enable_tree [repeater_tree [[$block findBTerm $scan_enable] getNet] $delay_masters]
foreach flop $new_flops {
    reconnect [$flop findITerm SCE] [nearest_net $enable_tree [inst_center $flop] $max_fanout]
}

# Order each segment's flops from its scan input
proc segment_flops {block source lockup_master} {
    set net [scan_source_net $block $source]
    set flops {}
    while 1 {
        set next {}
        foreach hit [scan_reach $net] {
            lassign $hit term inverted
            if {[string match *dbBTerm* $term]} continue
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend next [$term getInst]
            } elseif {$pin eq "D" && [[[$term getInst] getMaster] getName] eq $lockup_master} {
                return $flops
            }
        }
        if {[llength $next] != 1} {
            error "eco: the segment from $source branches or breaks after [llength $flops] flops"
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
}

# Connect a scan input to the net of a scan output, through buffers on a long way
# Global routing puts a long scan link at half the capacitance that extraction finds, so
# repair would leave it alone. Each buffer drives at most scan_link_length of it.
set scan_link_buffers 0
proc link_scan {block net driver input} {
    global scan_link_length scan_link_buffer eco_prefix scan_link_buffers
    lassign [inst_center [$driver getInst]] x0 y0
    lassign [inst_center [$input getInst]] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    set count [expr {int($length / $scan_link_length)}]
    set master [[ord::get_db] findMaster $scan_link_buffer]
    for {set step 1} {$step <= $count} {incr step} {
        set name ${eco_prefix}_scan_buffer_$scan_link_buffers
        set buffer [odb::dbInst_create $block $master $name]
        set fraction [expr {double($step) / ($count + 1)}]
        $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
        $buffer setPlacementStatus PLACED
        reconnect [cell_input $buffer] $net
        set net [odb::dbNet_create $block ${name}_net]
        [cell_output $buffer] connect $net
        touch_net $net
        incr scan_link_buffers
    }
    reconnect $input $net
}

# Cut the new flops into groups along x
set sorted {}
foreach flop $new_flops {
    lappend sorted [list $flop {*}[inst_center $flop]]
}
set sorted [lsort -integer -index 1 $sorted]
set size [expr {([llength $sorted] + $eco_scan_groups - 1) / $eco_scan_groups}]
set groups {}
for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
}

# Give each group the link of a segment that passes nearest, one group a segment
# A link joins two flops that follow each other in a segment, and costs the distance of both
# from the group's centre, so that the group goes in where the segment passes by.
set segments {}
foreach chain $scan_chains {
    lappend segments [segment_flops $block [lindex $chain 0] $lockup_latch]
}
set pairs {}
for {set g 0} {$g < [llength $groups]} {incr g} {
    set gx 0
    set gy 0
    foreach item [lindex $groups $g] {
        incr gx [lindex $item 1]
        incr gy [lindex $item 2]
    }
    set gx [expr {$gx / [llength [lindex $groups $g]]}]
    set gy [expr {$gy / [llength [lindex $groups $g]]}]
    for {set s 0} {$s < [llength $segments]} {incr s} {
        set flops [lindex $segments $s]
        set best 1e18
        set best_flop ""
        for {set i 1} {$i < [llength $flops]} {incr i} {
            lassign [inst_center [lindex $flops [expr {$i - 1}]]] px py
            lassign [inst_center [lindex $flops $i]] x y
            set distance [expr {abs($px - $gx) + abs($py - $gy) + abs($x - $gx) + abs($y - $gy)}]
            if {$distance < $best} {
                set best $distance
                set best_flop [lindex $flops $i]
            }
        }
        lappend pairs [list $best $g $s $best_flop]
    }
}
set taken_groups {}
set taken_segments {}
set splices {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance g s flop
    if {$g in $taken_groups || $s in $taken_segments} continue
    lappend taken_groups $g
    lappend taken_segments $s
    lappend splices [list $g $s $flop]
}

# Splice each group in ahead of its segment flop, the flop nearest to it last
foreach splice $splices {
    lassign $splice g s target
    set remaining {}
    foreach item [lindex $groups $g] {
        lappend remaining [lindex $item 0]
    }
    set order {}
    set point [inst_center $target]
    while {[llength $remaining]} {
        set best 1e18
        set best_index 0
        for {set i 0} {$i < [llength $remaining]} {incr i} {
            lassign [inst_center [lindex $remaining $i]] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $best} {
                set best $distance
                set best_index $i
            }
        }
        set flop [lindex $remaining $best_index]
        set order [linsert $order 0 $flop]
        set point [inst_center $flop]
        set remaining [lreplace $remaining $best_index $best_index]
    }
    set target_input [$target findITerm SCD]
    set source [$target_input getNet]
    set driver [net_driver $source]
    foreach flop $order {
        link_scan $block $source $driver [$flop findITerm SCD]
        set source [[$flop findITerm Q] getNet]
        set driver [$flop findITerm Q]
    }
    link_scan $block $source $driver $target_input
    stage_log "segment [lindex [lindex $scan_chains $s] 0]: [llength $order] new flops ahead of [$target getName]"
}
stage_log "$scan_link_buffers buffers on long scan links"

# Legalize the moved flops and the link buffers
set locked [lock_start $block]
detailed_placement
unlock_start $locked
check_placement -verbose
set lengths [trace_scan_segments $scan_chains $lockup_latch $lockup_gate $scan_enable]
stage_log "segments of $lengths top flops"
save_stage $build_dir eco_3_hookup
