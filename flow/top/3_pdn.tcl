# ddc_top power grid

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/checks.tcl

open_stage $build_dir 2_scan $libraries
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Connect the supplies
# The FIFO macros name their supplies VDD!, VDDARRAY! and VSS!. The array supply is tied to
# the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
# The TopMetal1 straps are set a quarter pitch either side of the die's center line, which
# leaves the channel between the tuners free for one VDD and VSS pair. That pair is the only
# TopMetal1 that the tuner rows' TopMetal2 straps meet.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set strap_start [expr {fmod($die_width / 2 - $top1_pitch / 4, $top1_pitch)}]
set pair_width [expr {2 * $top1_width + $channel_strap_gap}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $strap_start
add_pdn_stripe -grid top -layer TopMetal1 -width $top1_width -spacing $channel_strap_gap \
    -pitch $die_width -offset [expr {$die_width / 2 - $pair_width / 2 + $top1_width / 2}] -starts_with POWER \
    -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the tuners
# Each tuner's supply pins are TopMetal1 straps, which the top's TopMetal2 straps cross.
define_pdn_grid -macro -name tuners -cells $tuner_master -grid_over_boundary
add_pdn_connect -grid tuners -layers {TopMetal1 TopMetal2}

# Build the FIFO macro grids
# The FIFO supply pins are upright Metal4 stripes, so horizontal Metal5 straps cross them and
# reach the TopMetal1 straps above.
define_pdn_grid -macro -name fifos -cells $fifo_master -grid_over_boundary
add_pdn_stripe -grid fifos -layer Metal5 -width $fifo_strap_width -pitch $fifo_strap_pitch -offset $fifo_strap_offset
add_pdn_stripe -grid fifos -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_connect -grid fifos -layers {Metal4 Metal5}
add_pdn_connect -grid fifos -layers {Metal5 TopMetal1}
add_pdn_connect -grid fifos -layers {TopMetal1 TopMetal2}

pdngen

# Put the supply pins at the strap ends
# The chip's ring feeds the grid at the block's edges, so every strap that reaches an edge gets a
# pin there, TopMetal2 on the west and east edges and TopMetal1 on the south and north.
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu $supply_pin_length]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    # The grid generator pins every shape that touches the die's edge, rails included, so those
    # pins are taken off first.
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    set ends [dict create]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq $supply_east_west_layer} {
                if {[$wire xMin] == [$die xMin]} {
                    dict set ends [list $layer [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $pin_length}] [$wire yMax]] 1
                }
                if {[$wire xMax] == [$die xMax]} {
                    dict set ends [list $layer [expr {[$wire xMax] - $pin_length}] [$wire yMin] [$wire xMax] [$wire yMax]] 1
                }
            } elseif {$layer eq $supply_north_south_layer} {
                if {[$wire yMin] == [$die yMin]} {
                    dict set ends [list $layer [$wire xMin] [$wire yMin] [$wire xMax] [expr {[$wire yMin] + $pin_length}]] 1
                }
                if {[$wire yMax] == [$die yMax]} {
                    dict set ends [list $layer [$wire xMin] [expr {[$wire yMax] - $pin_length}] [$wire xMax] [$wire yMax]] 1
                }
            }
        }
    }
    if {![dict size $ends]} {
        error "no $net_name strap reaches the block's edge"
    }
    foreach end [dict keys $ends] {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer [lindex $end 0]] {*}[lrange $end 1 end]
        $pin setPlacementStatus FIRM
    }
    stage_log "$net_name: [dict size $ends] supply pins at the strap ends"
}

# Check the supplies
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/3_pdn.$net.rpt
}
stage_log "grid connected on VDD and VSS"

# Check that no supply wire enters the keep-out
set keep [[lindex [$block getBlockages] 0] getBBox]
set intruders 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMin] < [$keep xMax] && [$wire xMax] > [$keep xMin] &&
                [$wire yMin] < [$keep yMax] && [$wire yMax] > [$keep yMin]} {
                incr intruders
            }
        }
    }
}
if {$intruders} { error "$intruders supply wires enter the keep-out" }
stage_log "keep-out free of supply wires"
check_macros [box_microns $keep]

# Count the Metal5 tracks over the FIFO pairs
# A track is taken where a strap with its spacing covers the track's wire.
set metal5 [$tech findLayer Metal5]
set tracks [[$block findTrackGrid $metal5] getGridY]
set reach [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $metal5} continue
            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set report [open $build_dir/reports/3_pdn.metal5_tracks.txt w]
foreach {pair members} {A {u_fifo0 u_fifo1} B {u_fifo2 u_fifo3}} {
    set total 0
    set free 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $fifo_master} continue
        if {![regexp {^(u_fifo\d)\W} [$inst getName] -> fifo] || $fifo ni $members} continue
        set box [$inst getBBox]
        foreach y $tracks {
            if {$y - $reach < [$box yMin] || $y + $reach > [$box yMax]} continue
            incr total
            set taken 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y0 < $y + $reach && $y1 > $y - $reach} {
                    set taken 1
                    break
                }
            }
            if {!$taken} { incr free }
        }
    }
    if {$total == 0} { error "no Metal5 tracks found over FIFO pair $pair" }
    set line [format "pair %s: %d Metal5 tracks over the macros, %d taken by straps (%.0f%%), %d free" \
        $pair $total [expr {$total - $free}] [expr {100.0 * ($total - $free) / $total}] $free]
    puts $report $line
    stage_log $line
}
close $report


save_stage $build_dir 3_pdn
