# ddc_top ECO: repair the new logic

set block [ord::get_db_block]
foreach library $fast_libraries {
    read_liberty $library
}
set_dont_use $dont_use_cells

# In functional mode the scan gates hold every tuner's scan_in low, where the tuner's chains
# are idle, so the timer's note on tied model pins is silenced (STA-3793).
suppress_message STA 3793
set failures [read_modes $modes $corners]
lappend failures {*}[reread_modes $modes]
if {[llength $failures]} {
    error "constraints are not clean:\n[join $failures \n]"
}

# Keep the start cells as they are
# Repair may buffer a 1.0 net, but it sizes and moves only new cells. Its legalizer shifts
# neighbours to make room, so the start cells stay locked through the whole step.
set held 0
foreach inst [$block getInsts] {
    if {[is_start $inst]} {
        $inst setDoNotTouch 1
        incr held
    }
}
set locked [lock_start $block]
stage_log "$held start cells held from sizing, [llength $locked] of them locked in place"

# Time the new cells on the 1.0 wires and the global routes of the new nets
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_4.congestion.txt
estimate_parasitics -global_routing
report_scenes $scenes $build_dir/reports/eco_4.before.txt eco-before
global_route -start_incremental

# Repair slew, load, setup and hold
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Route the repaired nets globally and protect their gates
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_4.congestion.txt
global_route -start_incremental
set diodes [repair_antennas $diode_cell -ratio_margin $antenna_margin]
stage_log "[llength $diodes] antenna diodes from repair"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_4.congestion.txt
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_worst_paths $scene [expr {[string match *slow $scene] ? "max" : "min"}] 10 \
        $build_dir/reports/eco_4.$scene.paths.txt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/reports/eco_4.limits.txt
report_scenes $scenes $build_dir/reports/eco_4.timing.txt eco-repair

# Release the start cells and mark what the repair touched
unlock_start $locked
foreach inst [$block getInsts] {
    if {[is_start $inst]} {
        $inst setDoNotTouch 0
    }
}
set touched 0
foreach inst [new_insts $block] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            touch_net [$iterm getNet]
            incr touched
        }
    }
}
stage_log "[llength [new_insts $block]] new cells after repair"
global_route -start_incremental
save_stage $build_dir eco_4_repair
