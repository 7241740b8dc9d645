# Tuner floorplan

source flow/common/stage.tcl
source flow/tuner/settings.tcl

# Read the netlist
foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the SRAM
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 1} {
    error "expected one $sram_master, found [llength $srams]"
}
set sram [lindex $srams 0]
set sram_width [expr {[[$sram getMaster] getWidth] / double($micron)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($micron)}]
puts "floorplan: SRAM [$sram getName], $sram_width x $sram_height um"

# Sum the cell area that enters placement
# Flops count as their scan twins, with one tie cell for each group of scan data inputs.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match sg13g2_dfrbp* [$master getName]]} {
        set master [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron) ** 2}]
}
set tie [$db findMaster $tie_low]
set ties [expr {($flops + $tie_fanout - 1) / $tie_fanout}]
set cell_area [expr {$cell_area + $ties * [$tie getWidth] * [$tie getHeight] / double($micron) ** 2}]
puts [format "floorplan: %.0f um2 of cells with %d scan flops and %d tie cells" $cell_area $flops $ties]

# Take the frozen outline
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "core $core_width x $core_height um is off the site and row grid"
}
# The SRAM sits in the north-east corner, so its halo lies on its west and south sides only.
set sram_area [expr {($sram_width + $sram_halo) * ($sram_height + $sram_halo)}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# Tracks on the cells' grid
# Metal1 to Metal5 use the site width across and a ninth of the row along, where the
# layers' own pitches would miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Place the SRAM on the north edge, pins facing south
# R0 keeps the macro's pin edge at its bottom.
set sram_x [expr {$core_right - $sram_width}]
set sram_y [expr {$core_top - $sram_height}]
$sram setOrient R0
$sram setLocation [expr {round($sram_x * $micron)}] [expr {round($sram_y * $micron)}]
$sram setPlacementStatus FIRM

# Cut the rows under the SRAM and its halo
# The kit has no well tap cells, so this is all that the tap step does here.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Put every port where release 1.1 had it, in one cluster at the east end of the south edge
# The chip's floorplan holds 1.1's pins, so they come from its pin table, not from the placer.
set cluster_end [expr {$die_width - $pin_corner_gap}]
set cluster_start [expr {$cluster_end - $pin_cluster_width}]
set ports [lmap term [$block getBTerms] { $term getName }]
source flow/tuner/pins.tcl

# Check the pins
set stray {}
foreach term [$block getBTerms] {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    if {[$box yMin] != 0 || $x < $cluster_start || $x > $cluster_end} {
        lappend stray [$term getName]
    }
}
if {[llength $stray]} {
    error "ports outside the pin cluster: $stray"
}
puts [format "floorplan: %d ports between x = %.1f and %.1f um on the south edge" \
    [llength $ports] $cluster_start $cluster_end]

# Record the figures
set free_area [expr {$core_width * $core_height - $sram_area}]
file mkdir $build
set report [open $build/1_floorplan.rpt w]
puts $report [format "cell area entering placement  %10.0f um2" $cell_area]
puts $report [format "scan flops                    %10d" $flops]
puts $report [format "core                          %10.2f x %.2f um" $core_width $core_height]
puts $report [format "die                           %10.2f x %.2f um" $die_width $die_height]
puts $report [format "SRAM and halo                 %10.0f um2" $sram_area]
puts $report [format "starting utilization          %10.1f %%" [expr {100 * $cell_area / $free_area}]]
close $report

save_stage $build 1_floorplan
