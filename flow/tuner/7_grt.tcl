# Tuner global route

source flow/common/stage.tcl
source flow/common/timing.tcl
source flow/tuner/settings.tcl

open_stage $build 6_cts $libraries
foreach library $fast_libraries {
    read_liberty $library
}
source $rc_settings

# Time both modes at both corners behind the tree
set modes [list func $func_sdc shift $shift_sdc]
set corners [list slow $libraries fast $fast_libraries]
set failures [read_modes $modes $corners]
lappend failures {*}[reread_modes $modes]
if {[llength $failures]} {
    error "constraints are not clean:\n[join $failures \n]"
}
set scenes {func_slow func_fast shift_slow shift_fast}

# Route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/7_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $scenes $build/7_grt.routed_timing.rpt grt

# Repair on the routed wires
# Sign-off extracts more capacitance at the slow corner than the flow's rules, so slew and load
# keep a margin. Without it one SRAM data input ended 5% over its slew limit at sign-off.
repair_design -case_ports -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Repair antennas
set diodes [repair_antennas $diode_cell -ratio_margin $antenna_margin]
puts "grt: [llength $diodes] antenna diodes"
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
set antennas [check_antennas -report_file $build/7_grt.antenna.rpt]
puts "grt: $antennas antenna violations left"

# Report
estimate_parasitics -global_routing
report_design_area
foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene > $build/7_grt.$scene.latency.rpt
    report_clock_skew -scenes $scene > $build/7_grt.$scene.skew.rpt
    report_worst_paths $scene max 10 $build/7_grt.$scene.setup.rpt
    report_worst_paths $scene min 10 $build/7_grt.$scene.hold.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/7_grt.limits.rpt
report_scenes $scenes $build/7_grt.timing.rpt grt

save_stage $build 7_grt
write_guides $build/7_grt.guide
