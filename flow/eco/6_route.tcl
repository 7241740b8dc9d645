# ddc_top ECO: route what changed

set block [ord::get_db_block]

# Global and detailed routes of the touched nets
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_6.congestion.txt
set touched [llength [touched_nets $block]]
stage_log "$touched nets to route"
detailed_route -output_drc $build_dir/reports/eco_6.drc.txt -verbose 1

# Check the antennas of the new routes
set antennas [check_antennas -report_file $build_dir/reports/eco_6.antenna.txt]
stage_log "$antennas antenna violations after routing"
detailed_route -check_only -output_drc $build_dir/reports/eco_6.check.txt
set handle [open $build_dir/reports/eco_6.check.txt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
stage_log "$markers router markers left"
trace_scan_segments $scan_chains $lockup_latch $lockup_gate $scan_enable
save_stage $build_dir eco_6_route
