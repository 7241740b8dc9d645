# ddc_top ECO: final views and timing

set block [ord::get_db_block]
write_verilog -remove_cells [concat $decap_cells $filler_cells] $build_dir/final.v
file copy -force $build_dir/eco_6_route.def $build_dir/final.def

# Time the extracted layout
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef -name routed $build_dir/final.spef
set failures [read_modes $modes $corners routed]
lappend failures {*}[reread_modes $modes]
if {[llength $failures]} {
    error "constraints are not clean:\n[join $failures \n]"
}
report_design_area
foreach scene {func_slow func_fast} {
    report_worst_paths $scene max 10 $build_dir/reports/eco_7.$scene.setup.txt
    report_worst_paths $scene min 10 $build_dir/reports/eco_7.$scene.hold.txt
}
foreach scene {shift_slow shift_fast} {
    report_worst_paths $scene [expr {[string match *slow $scene] ? "max" : "min"}] 10 \
        $build_dir/reports/eco_7.$scene.paths.txt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/reports/eco_7.limits.txt
report_scenes $scenes $build_dir/reports/eco_7.timing.txt eco-route

# Check the tuner budgets as the 1.0 route stage does
set tuners {u_tuner0 u_tuner1 u_tuner2 u_tuner3}
set tuner_views [dict create func_slow $tuner_lib func_fast [lindex $fast_libraries end]]
set_mode func
set margin [check_block_budgets $tuners [block_budgets $tuner_budget_sdc] $tuner_clock_pin $tuner_views \
    func_slow func_fast [get_property [get_clocks clk] period] $build_dir/reports/eco_7.tuner_budgets.txt]
stage_log [format "tuner ports within their budgets by %.3f ns at least" $margin]
