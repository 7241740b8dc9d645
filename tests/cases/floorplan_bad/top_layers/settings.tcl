# ddc_top layout settings
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set signal_layers Metal2-TopMetal2
