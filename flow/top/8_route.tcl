# ddc_top detailed route

source flow/common/stage.tcl
source flow/common/scan_levels.tcl
source flow/common/timing.tcl
source flow/common/blocks.tcl
source flow/common/decap.tcl
source flow/top/settings.tcl

open_stage $build_dir 7_grt $libraries
foreach library $fast_libraries {
    read_liberty $library
}
source $platform_dir/setRC.tcl

# Fill the rows
# Decaps and fillers go in ahead of detailed routing, so that the router checks its wires
# against them.
place_decaps $decap_cells $filler_cells
report_decaps $decap_cells $decap_reach $decap_tile $macro_halo $build_dir/reports/8_route.decap.txt
check_placement -verbose
global_connect

# Route
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build_dir/reports/8_route.drc.txt -verbose 1
detailed_route -check_only -output_drc $build_dir/reports/8_route.check.txt
set handle [open $build_dir/reports/8_route.check.txt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
stage_log "$markers router markers left"
set antennas [check_antennas -report_file $build_dir/reports/8_route.antenna.txt]
stage_log "$antennas antenna violations"
trace_scan_segments $scan_chains $lockup_latch $lockup_gate $scan_enable

# Save the layout before extraction, which drops the router's patches
save_stage $build_dir 8_route
write_verilog -remove_cells [concat $decap_cells $filler_cells] $build_dir/final.v
file copy -force $build_dir/8_route.def $build_dir/final.def

# Time the extracted layout
# The platform's rules hold one corner, so both Liberty corners share the one SPEF.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef -name routed $build_dir/final.spef
# In functional mode the scan gates hold every tuner's scan_in low, where the tuner's chains
# are idle, so the timer's note on tied model pins is silenced (STA-3793).
suppress_message STA 3793
set failures [read_modes $modes $corners routed]
lappend failures {*}[reread_modes $modes]
if {[llength $failures]} {
    error "constraints are not clean:\n[join $failures \n]"
}
report_design_area
foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene > $build_dir/reports/8_route.$scene.latency.txt
    report_clock_skew -scenes $scene > $build_dir/reports/8_route.$scene.skew.txt
    report_worst_paths $scene max 10 $build_dir/reports/8_route.$scene.setup.txt
    report_worst_paths $scene min 10 $build_dir/reports/8_route.$scene.hold.txt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/reports/8_route.limits.txt
report_scenes $scenes $build_dir/reports/8_route.timing.txt route

# Report the shift paths into and out of the tuners' chains
# Every lockup latch reaches a tuner's scan_in, and every tuner's scan_out its next stage.
set scan_pins [get_pins {u_tuner*/scan_in[*] u_tuner*/scan_out[*]}]
foreach {scene delay} {shift_slow max shift_fast min} {
    set_mode shift
    set untimed [report_pin_paths $scan_pins $scene $delay $build_dir/reports/8_route.$scene.scan_pins.txt]
    stage_log "[llength $scan_pins] tuner scan pins timed in $scene, $untimed without a path"
    if {$untimed} {
        error "$untimed tuner scan pins have no path in $scene"
    }
}

# Check the clocks of the tuners and FIFO SRAMs and the tuner budgets
set tuners {u_tuner0 u_tuner1 u_tuner2 u_tuner3}
set tuner_views [dict create func_slow $tuner_lib func_fast [lindex $fast_libraries end]]
set miss [report_block_advances $tuners $tuner_clock_pin $tuner_views $build_dir/reports/8_route.tuner_advance.txt]
stage_log [format "tuner clock pins within %.3f ns of their advance" $miss]
if {$miss > $tuner_advance_tolerance} {
    error "a tuner's clock pin misses its advance by $miss ns"
}
foreach sram $fifo_srams {
    lassign [macro_clock_ahead $sram $fifo_read_clock [macro_capture_clocks $sram $fifo_read_outputs] $scenes] ahead worst
    stage_log [format "%s/%s is ahead of its capture registers by %.3f ns at least (%s)" \
        $sram $fifo_read_clock $ahead $worst]
    if {$ahead < 0} {
        error "$sram is clocked after $worst"
    }
}
set_mode func
set margin [check_block_budgets $tuners [block_budgets $tuner_budget_sdc] $tuner_clock_pin $tuner_views \
    func_slow func_fast [get_property [get_clocks clk] period] $build_dir/reports/8_route.tuner_budgets.txt]
stage_log [format "tuner ports within their budgets by %.3f ns at least" $margin]
