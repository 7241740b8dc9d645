# Tuner layout settings

# Design and views
set level ddc_tuner
set build build/ddc_tuner
set netlist build/synth/ddc_tuner/ddc_tuner.v
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef]
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib]
set rc_settings $platform/setRC.tcl
set func_sdc constraints/ddc_tuner.func.sdc
set shift_sdc constraints/ddc_tuner.shift.sdc

# 1 floorplan
set utilization 0.52
set aspect [expr {725.0 / 1380.0}]
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 7.56
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_halo 20.0
set pin_cluster_width 400.0
set pin_corner_gap 10.0
set pin_vertical_layers {Metal2 Metal4}
set pin_horizontal_layers {Metal3}

# 2 scan
set scan_enable scan_en
set tie_low sg13g2_tielo
set tie_fanout 8

# 3 power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# 4 placement
set placement_density 0.60
set signal_layers Metal1-Metal5
