# Decoupling capacitors

# Fill the row gaps with decap cells wherever one fits, and with narrow fillers where none does.
# This runs ahead of detailed routing, so that the router sees their Metal1. Returns the number
# of decaps placed.
proc place_decaps {decap_cells filler_cells} {
    filler_placement [concat $decap_cells $filler_cells]
    set placed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $decap_cells} {
            incr placed
        }
    }
    puts "decap: $placed decap cells placed"
    return $placed
}

# Count the decap cells near the places that draw current in bursts: clock tree buffers and
# gates, the pin edges of the macros, and the densest tiles of logic. A macro's nearest rows lie
# beyond its halo, so its pin edge is probed there. Writes a table and returns the smallest share
# of places that have a decap within reach.
proc report_decaps {decap_cells reach tile halo file} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach_dbu [expr {round($reach * $micron)}]
    set tile_dbu [expr {round($tile * $micron)}]
    set probe_dbu [expr {round(($halo + $reach / 2.0) * $micron)}]

    # Sort the cells
    set decaps {}
    set clock_cells {}
    set macros {}
    set logic {}
    set capacitance_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set box [$inst getBBox]
        if {$name in $decap_cells} {
            lappend decaps [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set capacitance_area [expr {$capacitance_area + [$master getWidth] * [$master getHeight] / double($micron) ** 2}]
        } elseif {[$master isBlock]} {
            lappend macros $inst
        } elseif {[$master getType] eq "CORE"} {
            lappend logic $box
            set output [cell_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend clock_cells $box
            }
        }
    }
    if {![llength $decaps]} {
        error "no decap cells in the layout"
    }

    # Bin the decaps for the neighbour search, and mark the tiles that hold one
    set ::decap_bins [dict create]
    set ::decap_reach $reach_dbu
    set decap_tiles [dict create]
    foreach decap $decaps {
        lassign $decap x y
        dict lappend ::decap_bins "[expr {$x / $reach_dbu}] [expr {$y / $reach_dbu}]" $decap
        dict set decap_tiles "[expr {$x / $tile_dbu}] [expr {$y / $tile_dbu}]" 1
    }

    # Clock buffers and gates
    set clock_near 0
    foreach box $clock_cells {
        if {[decap_near [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
            incr clock_near
        }
    }

    # Pin edges of the macros, probed every reach along the edge that holds the signal pins
    set pin_probes 0
    set pin_near 0
    foreach inst $macros {
        set ys {}
        set x0 inf
        set x1 -inf
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
            set box [$iterm getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $ys]} continue
        set outline [$inst getBBox]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {abs($mean_y - [$outline yMin]) < abs($mean_y - [$outline yMax])} {
            set probe_y [expr {[$outline yMin] - $probe_dbu}]
        } else {
            set probe_y [expr {[$outline yMax] + $probe_dbu}]
        }
        for {set x [expr {int($x0)}]} {$x <= $x1} {incr x $reach_dbu} {
            incr pin_probes
            if {[decap_near $x $probe_y]} {
                incr pin_near
            }
        }
    }

    # Densest tenth of the tiles by cell area
    set density [dict create]
    foreach box $logic {
        set key "[expr {[$box xMin] / $tile_dbu}] [expr {[$box yMin] / $tile_dbu}]"
        dict incr density $key [expr {round([$box dx] * double([$box dy]) / $micron / $micron)}]
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $density]
    set dense_count [expr {max(1, [dict size $density] / 10)}]
    set dense_near 0
    set dense_fill 0.0
    foreach {key area} [lrange $ranked 0 [expr {2 * $dense_count - 1}]] {
        set dense_fill [expr {$dense_fill + $area / double($tile * $tile) / $dense_count}]
        if {[dict exists $decap_tiles $key]} {
            incr dense_near
        }
    }

    # Report
    set shares [list \
        "clock tree cells" $clock_near [llength $clock_cells] \
        "macro pin edge probes" $pin_near $pin_probes \
        "densest tenth of the tiles" $dense_near $dense_count]
    set handle [open $file w]
    puts $handle [format "decap cells %d, %.0f um2" [llength $decaps] $capacitance_area]
    puts $handle [format "reach %.1f um, macro pins probed %.1f um beyond the halo, tiles %.0f um, densest tiles %.0f%% filled" \
        $reach [expr {$reach / 2}] $tile [expr {100 * $dense_fill}]]
    set worst 1.0
    foreach {what near total} $shares {
        set share [expr {$total ? double($near) / $total : 1.0}]
        set worst [expr {min($worst, $share)}]
        set line [format "%-28s %6d of %6d with a decap in reach (%.0f%%)" $what $near $total [expr {100 * $share}]]
        puts $handle $line
        puts "decap: $line"
    }
    close $handle
    return $worst
}

# Whether a decap lies within reach of a point, from the bins of report_decaps
proc decap_near {x y} {
    set bx [expr {$x / $::decap_reach}]
    set by [expr {$y / $::decap_reach}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}] [expr {$by + $j}]"
            if {![dict exists $::decap_bins $key]} continue
            foreach decap [dict get $::decap_bins $key] {
                lassign $decap dx dy
                if {abs($dx - $x) <= $::decap_reach && abs($dy - $y) <= $::decap_reach} {
                    return 1
                }
            }
        }
    }
    return 0
}
