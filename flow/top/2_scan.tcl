# ddc_top scan flops

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl

open_stage $build_dir 1_floorplan $libraries

# Swap every flop for its scan twin
set swapped [swap_scan_flops $scan_enable $tie_low $tie_fanout]
if {$swapped == 0} {
    error "no flop was swapped"
}

# Check that no plain flop is left
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] has no scan twin"
    }
}
stage_log "scan flops: $swapped"

save_stage $build_dir 2_scan
