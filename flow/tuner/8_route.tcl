# Tuner detailed route

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/timing.tcl
source flow/common/decap.tcl
source flow/tuner/settings.tcl

open_stage $build 7_grt $libraries
foreach library $fast_libraries {
    read_liberty $library
}
source $rc_settings

# Fill the rows
# Decaps and fillers go in ahead of detailed routing, so that the router checks its wires
# against them.
place_decaps $decap_cells $filler_cells
report_decaps $decap_cells $decap_reach $decap_tile $sram_halo $build/8_route.decap.rpt
check_placement -verbose
global_connect

# Route
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/8_route.drc.rpt -verbose 1
detailed_route -check_only -output_drc $build/8_route.check.rpt
set markers [regexp -all -line {^\s*violation type} [read [set handle [open $build/8_route.check.rpt]]]]
close $handle
puts "route: $markers markers left"
set antennas [check_antennas -report_file $build/8_route.antenna.rpt]
puts "route: $antennas antenna violations"
trace_scan_chains $scan_chains

# Save the layout before extraction, which drops the router's patches
save_stage $build 8_route
write_verilog -remove_cells [concat $decap_cells $filler_cells] $build/final.v
write_verilog -remove_cells $filler_cells -include_pwr_gnd $build/final.pg.v
file copy -force $build/8_route.def $build/final.def

# Time the extracted layout
# The platform's rules hold one corner, so both Liberty corners share the one SPEF.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef -name routed $build/final.spef
set modes [list func $func_sdc shift $shift_sdc]
set corners [list slow $libraries fast $fast_libraries]
set failures [read_modes $modes $corners routed]
lappend failures {*}[reread_modes $modes]
if {[llength $failures]} {
    error "constraints are not clean:\n[join $failures \n]"
}
set scenes {func_slow func_fast shift_slow shift_fast}
report_design_area
foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene > $build/8_route.$scene.latency.rpt
    report_clock_skew -scenes $scene > $build/8_route.$scene.skew.rpt
    report_worst_paths $scene max 10 $build/8_route.$scene.setup.rpt
    report_worst_paths $scene min 10 $build/8_route.$scene.hold.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/8_route.limits.rpt
report_scenes $scenes $build/8_route.timing.rpt route

# Check that the SRAM is still clocked ahead of the registers that capture its read data
lassign [macro_clock_ahead $sram_instance $sram_clock_pin \
    [macro_capture_clocks $sram_instance $sram_outputs] $scenes] ahead worst
puts [format "route: %s/%s is ahead of its capture registers by %.3f ns at least (%s)" \
    $sram_instance $sram_clock_pin $ahead $worst]
if {$ahead < 0} {
    error "the SRAM is clocked after $worst"
}
