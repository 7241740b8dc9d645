# ddc_top ECO on the routed 1.0 database
# Every step saves its database, and one session runs them all, so that the router's
# incremental state spans the edits.

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/scan_levels.tcl
source flow/common/timing.tcl
source flow/common/blocks.tcl
source flow/eco/settings.tcl
source flow/eco/edit.tcl
file mkdir $build_dir/reports

foreach step {1_cones 2_place 3_hookup 4_repair 5_fill 6_route 7_final} {
    stage_log "step $step"
    source flow/eco/$step.tcl
}
