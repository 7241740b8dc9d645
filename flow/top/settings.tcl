# ddc_top layout settings

# Kit and views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tuner_master ddc_tuner
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ddc_top"}]
set tuner_lef [expr {[info exists ::env(TUNER_LEF)] ? $::env(TUNER_LEF) : "$build_dir/ddc_tuner.lef"}]
set tuner_lib [expr {[info exists ::env(TUNER_LIB)] ? $::env(TUNER_LIB) : ""}]

set libraries [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${fifo_master}_slow_1p08V_125C.lib]
if {$tuner_lib ne ""} {
    lappend libraries $tuner_lib
}

proc stage_log {text} {
    puts "ddc_top: $text"
    flush stdout
}

# Floorplan
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set aspect_ratio 1.5
set tuner_planned {1380.0 725.0}
set spine_height 400.0
set tuner_channel 20.0
set channel_limit 40.0
set edge_margin 10.0
set keepout_size 250.0
set fifo_band 80.0
set fifo_keepout_gap 40.0
set macro_halo 4.0
set row_min_width 60.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Orientations by instance
set tuner_orient {u_tuner0 R0 u_tuner1 MY u_tuner2 MX u_tuner3 R180}
set fifo_orient {u_fifo0 R0 u_fifo1 MX u_fifo2 R0 u_fifo3 MX}

# Pin sides
set west_upper_pins {adc_data[23:12] adc_valid clk rst_n}
set west_lower_pins {adc_data[11:0]}
set east_pins {out_data[*] out_chan[*] out_valid out_ready cfg_data[*] cfg_valid cfg_ready scan_en test_mode scan_in[*] scan_out[*]}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Scan
set scan_enable scan_en
set tie_low sg13g2_tielo
set tie_fanout 8

# Grid
set rail_width 0.44
set top1_width 2.2
set top1_pitch 75.6
set top1_offset 13.6
set channel_strap_gap 4.0
set top2_width 2.2
set top2_pitch 75.6
set top2_offset 13.6
set fifo_strap_width 2.0
set fifo_strap_pitch 20.0
set fifo_strap_offset 5.0

# Placement
set signal_layers Metal2-TopMetal1
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# Scan stitching
# Top chain k feeds chain k mod 2 of u_tuner(k/2) through a lockup latch and comes back out
# of it to scan_out[k]. Segments of the north tuners run up their strip, those of the south
# tuners down.
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set tuner u_tuner[expr {$chain / 2}]
    set bit [expr {$chain % 2}]
    lappend scan_chains [list "scan_in\[$chain\]" "$tuner/scan_in\[$bit\]" "$tuner/scan_out\[$bit\]" \
        "scan_out\[$chain\]" [expr {$chain < 4}]]
}
set scan_not_last {u_reset_sync.*}
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi
set clock_net clk
set port_buffer sg13g2_buf_2
set scan_band 60.0
