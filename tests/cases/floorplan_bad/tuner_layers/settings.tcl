# Tuner layout settings
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_halo 20.0
set signal_layers Metal1-TopMetal1
