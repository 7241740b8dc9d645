# ddc_top floorplan

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/checks.tcl

proc snap_up {value step} {
    expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}
}

proc snap_down {value step} {
    expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}
}

proc microns_to_dbu {values} {
    lmap value $values { ord::microns_to_dbu $value }
}

proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names "$base\[$bit\]" }
        } else {
            foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
        }
    }
    return $names
}

# Load the netlist
stage_log "reading $::env(TOP_NETLIST) with tuner view $tuner_lef"
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$fifo_master.lef
read_lef $tuner_lef
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(TOP_NETLIST)
link_design ddc_top
read_sdc constraints/ddc_top.func.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Measure the tuner outline
set master [[ord::get_db] findMaster $tuner_master]
if {$master eq "NULL"} { error "no view of $tuner_master in $tuner_lef" }
set tuner_width [ord::dbu_to_microns [$master getWidth]]
set tuner_height [ord::dbu_to_microns [$master getHeight]]
if {![on_grid $tuner_width $site_width] || ![on_grid $tuner_height $row_height]} {
    error "tuner outline $tuner_width x $tuner_height is not a multiple of $site_width x $row_height"
}
stage_log "tuner outline $tuner_width x $tuner_height"

# Check the frozen die against the tuners
# Two tuner rows and the spine must fit the height, and two tuners and their channel the width.
if {![on_grid $die_width $site_width] || ![on_grid $die_height $row_height]} {
    error "die $die_width x $die_height is not a multiple of $site_width x $row_height"
}
if {2 * $tuner_height + $spine_height + 2 * $edge_margin > $die_height + 1e-6
    || 2 * $tuner_width + $tuner_channel + 2 * $edge_margin > $die_width + 1e-6} {
    error "die $die_width x $die_height does not hold the tuners, the spine and the margins"
}
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
stage_log "die $die_width x $die_height"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name

# Make the tracks
# Metal1 to Metal5 tracks follow the cells' 0.48 um sites and 0.42 um pin rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the tuners
set west_x [snap_down [expr {($die_width - 2 * $tuner_width - $tuner_channel) / 2}] $site_width]
set east_x [expr {$die_width - $west_x - $tuner_width}]
set south_y [snap_down [expr {($die_height - 2 * $tuner_height - $spine_height) / 2}] $row_height]
set north_y [expr {$die_height - $south_y - $tuner_height}]
set channel [expr {$east_x - $west_x - $tuner_width}]
set spine_y0 [expr {$south_y + $tuner_height}]
set spine_y1 $north_y
if {$channel > $channel_limit} { error "channel between tuners is $channel um, above $channel_limit" }
stage_log [format "tuner channel %.2f um, spine %.2f um" $channel [expr {$spine_y1 - $spine_y0}]]

set tuner_places [dict create \
    u_tuner0 [list $west_x $north_y] u_tuner1 [list $east_x $north_y] \
    u_tuner2 [list $west_x $south_y] u_tuner3 [list $east_x $south_y]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tuner_master} continue
    set name [$inst getName]
    if {![dict exists $tuner_places $name]} { error "tuner $name has no place in the floorplan" }
    place_macro -macro_name $name -location [dict get $tuner_places $name] \
        -orientation [dict get $tuner_orient $name] -exact
    $inst setPlacementStatus FIRM
}

# Place the FIFO pairs
# The upper macro of a pair sits on a row line, and the lower one follows from the band
# height, so both pin edges face the band.
set fifo_master_db [[ord::get_db] findMaster $fifo_master]
set fifo_width [ord::dbu_to_microns [$fifo_master_db getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo_master_db getHeight]]
set upper_y [snap_up [expr {$center_y + $fifo_band / 2}] $row_height]
set lower_y [expr {$upper_y - $fifo_band - $fifo_height}]
set pair_a_x [snap_up [expr {$keepout_size + $fifo_keepout_gap}] $site_width]
set pair_b_x [snap_down [expr {$die_width - $pair_a_x - $fifo_width}] $site_width]
if {$upper_y + $fifo_height > $spine_y1 || $lower_y < $spine_y0} { error "FIFO pair does not fit the spine" }
set fifo_places [dict create \
    u_fifo0 [list $pair_a_x $upper_y] u_fifo1 [list $pair_a_x $lower_y] \
    u_fifo2 [list $pair_b_x $upper_y] u_fifo3 [list $pair_b_x $lower_y]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fifo_master} continue
    set name [$inst getName]
    if {![regexp {^(u_fifo\d)\W} $name -> fifo] || ![dict exists $fifo_places $fifo]} { error "FIFO macro $name has no place in the floorplan" }
    place_macro -macro_name $name -location [dict get $fifo_places $fifo] \
        -orientation [dict get $fifo_orient $fifo] -exact
    $inst setPlacementStatus FIRM
}
stage_log [format "FIFO pairs at x %.2f and %.2f, band %.2f um" $pair_a_x $pair_b_x [expr {$upper_y - $lower_y - $fifo_height}]]

# Block the process monitor
set keepout [list 0 [expr {$center_y - $keepout_size / 2}] $keepout_size [expr {$center_y + $keepout_size / 2}]]
create_blockage -region $keepout
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[microns_to_dbu $keepout]
}
check_macros $keepout

# Cut the rows
# Row pieces narrower than row_min_width, beside the tuners at the die edge and in the channel
# between them, are dropped because no TopMetal1 strap can reach them. cut_rows clears the
# macros only, so rows that cross the keep-out are cut back to its east edge plus the halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
lassign [microns_to_dbu $keepout] keep_x0 keep_y0 keep_x1 keep_y1
set restart [ord::microns_to_dbu [snap_up [expr {$keepout_size + $macro_halo}] $site_width]]
set site_dbu [ord::microns_to_dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMin] >= $restart} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x1 [$box xMax]
    set y0 [$box yMin]
    odb::dbRow_destroy $row
    if {$x1 > $restart} {
        odb::dbRow_create $block $name $site $restart $y0 $orient HORIZONTAL \
            [expr {($x1 - $restart) / $site_dbu}] $site_dbu
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
stage_log "rows [llength [$block getRows]], area [format %.0f $row_area] um2"

# Place the pins where release 1.1 had them
# The chip's floorplan holds 1.1's pins, so they come from its pin table, not from the placer.
source flow/top/pins.tcl
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![llength [$term getBPins]]} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# Report
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/1_floorplan.txt w]
puts $report "tuner_view $tuner_lef"
puts $report [format "tuner_outline %.2f %.2f" $tuner_width $tuner_height]
puts $report [format "die %.2f %.2f" $die_width $die_height]
puts $report [format "tuner_channel %.2f" $channel]
puts $report [format "spine %.2f %.2f" $spine_y0 $spine_y1]
puts $report [format "keepout %.2f %.2f %.2f %.2f" {*}$keepout]
foreach {name place} [dict merge $tuner_places $fifo_places] {
    puts $report [format "place %s %.2f %.2f" $name {*}$place]
}
puts $report [format "row_area %.0f" $row_area]
puts $report [format "cell_area %.0f" $cell_area]
puts $report [format "utilization %.3f" [expr {$cell_area / $row_area}]]
close $report
stage_log "utilization of the top's rows [format %.1f [expr {100 * $cell_area / $row_area}]]%"

save_stage $build_dir 1_floorplan
