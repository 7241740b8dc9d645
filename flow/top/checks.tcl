# ddc_top layout checks

proc on_grid {value step} {
    expr {abs($value / $step - round($value / $step)) < 1e-6}
}

proc box_microns {box} {
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Fail on a macro that is unplaced, loose, off the die, overlapping, in the keep-out, off its
# grid or in the wrong orientation.
proc check_macros {keepout} {
    global tuner_orient fifo_orient site_width row_height
    set block [ord::get_db_block]
    set die [box_microns [$block getDieArea]]
    set expected [dict merge $tuner_orient $fifo_orient]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [box_microns [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        if {![$inst isFixed]} { lappend faults "$name is not fixed" }
        lassign $die dx0 dy0 dx1 dy1
        if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} { lappend faults "$name leaves the die" }
        if {[boxes_overlap $box $keepout]} { lappend faults "$name enters the keep-out" }
        foreach {other other_box} $placed {
            if {[boxes_overlap $box $other_box]} { lappend faults "$name overlaps $other" }
        }
        lappend placed $name $box
        if {![on_grid $x0 $site_width]} { lappend faults "$name x $x0 is off the site grid" }
        regexp {^(u_\w+?\d)\M} $name -> short
        if {[string match u_tuner* $short] && ![on_grid $y0 $row_height]} {
            lappend faults "$name y $y0 is off the row grid"
        }
        if {![dict exists $expected $short]} {
            lappend faults "$name is a macro the floorplan does not know"
        } elseif {[$inst getOrient] ne [dict get $expected $short]} {
            lappend faults "$name is [$inst getOrient], not [dict get $expected $short]"
        }
        stage_log [format "macro %-28s %-5s at %9.2f %9.2f" $name [$inst getOrient] $x0 $y0]
    }
    if {[llength $placed] != 2 * [dict size $expected]} {
        lappend faults "found [expr {[llength $placed] / 2}] macros, expected [dict size $expected]"
    }
    if {[llength $faults]} {
        foreach fault $faults { puts "ERROR: $fault" }
        error "illegal macros: [llength $faults]"
    }
    stage_log "macros legal: [expr {[llength $placed] / 2}]"
}

# Fail on a supply pin of any instance that has no net or a net without special wiring.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set faults {}
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no net"
            } elseif {![$net isSpecial] || [llength [$net getSWires]] == 0} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which has no grid"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 49] { puts "ERROR: $fault" }
        error "unconnected supply pins: [llength $faults]"
    }
    stage_log "supply pins on a grid net: $count"
}
