VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2812320 1874880 ) ;
COMPONENTS 32 ;
    - u_tuner0 ddc_tuner + FIXED ( 32160 1137780 ) N ;
    - u_tuner1 ddc_tuner + FIXED ( 1446480 1137780 ) FN ;
    - u_tuner2 ddc_tuner + FIXED ( 32160 11340 ) FS ;
    - u_tuner3 ddc_tuner + FIXED ( 1446480 11340 ) S ;
    - u_fifo0.u_fifo_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 290400 979020 ) N ;
    - u_fifo1.u_fifo_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 290400 762050 ) FS ;
    - u_fifo2.u_fifo_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1818720 979020 ) N ;
    - u_fifo3.u_fifo_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1818720 762050 ) FS ;
    - u_hub.scan_q_reg_0_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 800000 ) N ;
    - u_hub.scan_q_reg_0_1 sg13g2_sdfrbpq_1 + PLACED ( 1016800 800000 ) N ;
    - u_hub.scan_q_reg_0_2 sg13g2_sdfrbpq_1 + PLACED ( 1033600 800000 ) N ;
    - u_hub.scan_q_reg_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 803780 ) N ;
    - u_hub.scan_q_reg_1_1 sg13g2_sdfrbpq_1 + PLACED ( 1016800 803780 ) N ;
    - u_hub.scan_q_reg_1_2 sg13g2_sdfrbpq_1 + PLACED ( 1033600 803780 ) N ;
    - u_hub.scan_q_reg_2_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 807560 ) N ;
    - u_hub.scan_q_reg_2_1 sg13g2_sdfrbpq_1 + PLACED ( 1016800 807560 ) N ;
    - u_hub.scan_q_reg_2_2 sg13g2_sdfrbpq_1 + PLACED ( 1033600 807560 ) N ;
    - u_hub.scan_q_reg_3_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 811340 ) N ;
    - u_hub.scan_q_reg_3_1 sg13g2_sdfrbpq_1 + PLACED ( 1016800 811340 ) N ;
    - u_hub.scan_q_reg_3_2 sg13g2_sdfrbpq_1 + PLACED ( 1033600 811340 ) N ;
    - u_hub.scan_q_reg_4_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 815120 ) N ;
    - u_hub.scan_q_reg_4_1 sg13g2_sdfrbpq_1 + PLACED ( 1016800 815120 ) N ;
    - u_hub.scan_q_reg_4_2 sg13g2_sdfrbpq_1 + PLACED ( 1033600 815120 ) N ;
    - u_hub.scan_q_reg_5_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 818900 ) N ;
    - u_hub.scan_q_reg_5_1 sg13g2_sdfrbpq_1 + PLACED ( 1016800 818900 ) N ;
    - u_hub.scan_q_reg_5_2 sg13g2_sdfrbpq_1 + PLACED ( 1033600 818900 ) N ;
    - u_hub.scan_q_reg_6_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 822680 ) N ;
    - u_hub.scan_q_reg_6_1 sg13g2_sdfrbpq_1 + PLACED ( 1016800 822680 ) N ;
    - u_hub.scan_q_reg_6_2 sg13g2_sdfrbpq_1 + PLACED ( 1033600 822680 ) N ;
    - u_hub.scan_q_reg_7_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 826460 ) N ;
    - u_hub.scan_q_reg_7_1 sg13g2_sdfrbpq_1 + PLACED ( 1016800 826460 ) N ;
    - u_hub.scan_q_reg_7_2 sg13g2_sdfrbpq_1 + PLACED ( 1033600 826460 ) N ;
END COMPONENTS
PINS 116 ;
    - adc_data[12] + NET adc_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1064440 ) N ;
    - adc_data[13] + NET adc_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1067800 ) N ;
    - adc_data[14] + NET adc_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1071160 ) N ;
    - adc_data[15] + NET adc_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1074520 ) N ;
    - adc_data[16] + NET adc_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1077880 ) N ;
    - adc_data[17] + NET adc_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1081240 ) N ;
    - adc_data[18] + NET adc_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1084600 ) N ;
    - adc_data[19] + NET adc_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1087960 ) N ;
    - adc_data[20] + NET adc_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1091320 ) N ;
    - adc_data[21] + NET adc_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1094680 ) N ;
    - adc_data[22] + NET adc_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1098040 ) N ;
    - adc_data[23] + NET adc_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1101400 ) N ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1104760 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1108120 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1111480 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 751280 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 754640 ) N ;
    - adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 758000 ) N ;
    - adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 761360 ) N ;
    - adc_data[4] + NET adc_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 764720 ) N ;
    - adc_data[5] + NET adc_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 768080 ) N ;
    - adc_data[6] + NET adc_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 771440 ) N ;
    - adc_data[7] + NET adc_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 774800 ) N ;
    - adc_data[8] + NET adc_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 778160 ) N ;
    - adc_data[9] + NET adc_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 781520 ) N ;
    - adc_data[10] + NET adc_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 784880 ) N ;
    - adc_data[11] + NET adc_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 788240 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 739520 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 742880 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 746240 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 749600 ) N ;
    - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 752960 ) N ;
    - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 756320 ) N ;
    - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 759680 ) N ;
    - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 763040 ) N ;
    - out_data[8] + NET out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 766400 ) N ;
    - out_data[9] + NET out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 769760 ) N ;
    - out_data[10] + NET out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 773120 ) N ;
    - out_data[11] + NET out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 776480 ) N ;
    - out_data[12] + NET out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 779840 ) N ;
    - out_data[13] + NET out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 783200 ) N ;
    - out_data[14] + NET out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 786560 ) N ;
    - out_data[15] + NET out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 789920 ) N ;
    - out_data[16] + NET out_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 793280 ) N ;
    - out_data[17] + NET out_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 796640 ) N ;
    - out_data[18] + NET out_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 800000 ) N ;
    - out_data[19] + NET out_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 803360 ) N ;
    - out_data[20] + NET out_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 806720 ) N ;
    - out_data[21] + NET out_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 810080 ) N ;
    - out_data[22] + NET out_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 813440 ) N ;
    - out_data[23] + NET out_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 816800 ) N ;
    - out_data[24] + NET out_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 820160 ) N ;
    - out_data[25] + NET out_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 823520 ) N ;
    - out_data[26] + NET out_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 826880 ) N ;
    - out_data[27] + NET out_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 830240 ) N ;
    - out_data[28] + NET out_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 833600 ) N ;
    - out_data[29] + NET out_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 836960 ) N ;
    - out_data[30] + NET out_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 840320 ) N ;
    - out_data[31] + NET out_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 843680 ) N ;
    - out_chan[0] + NET out_chan[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 847040 ) N ;
    - out_chan[1] + NET out_chan[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 850400 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 853760 ) N ;
    - out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 857120 ) N ;
    - cfg_data[0] + NET cfg_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 860480 ) N ;
    - cfg_data[1] + NET cfg_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 863840 ) N ;
    - cfg_data[2] + NET cfg_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 867200 ) N ;
    - cfg_data[3] + NET cfg_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 870560 ) N ;
    - cfg_data[4] + NET cfg_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 873920 ) N ;
    - cfg_data[5] + NET cfg_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 877280 ) N ;
    - cfg_data[6] + NET cfg_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 880640 ) N ;
    - cfg_data[7] + NET cfg_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 884000 ) N ;
    - cfg_data[8] + NET cfg_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 887360 ) N ;
    - cfg_data[9] + NET cfg_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 890720 ) N ;
    - cfg_data[10] + NET cfg_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 894080 ) N ;
    - cfg_data[11] + NET cfg_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 897440 ) N ;
    - cfg_data[12] + NET cfg_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 900800 ) N ;
    - cfg_data[13] + NET cfg_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 904160 ) N ;
    - cfg_data[14] + NET cfg_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 907520 ) N ;
    - cfg_data[15] + NET cfg_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 910880 ) N ;
    - cfg_data[16] + NET cfg_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 914240 ) N ;
    - cfg_data[17] + NET cfg_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 917600 ) N ;
    - cfg_data[18] + NET cfg_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 920960 ) N ;
    - cfg_data[19] + NET cfg_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 924320 ) N ;
    - cfg_data[20] + NET cfg_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 927680 ) N ;
    - cfg_data[21] + NET cfg_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 931040 ) N ;
    - cfg_data[22] + NET cfg_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 934400 ) N ;
    - cfg_data[23] + NET cfg_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 937760 ) N ;
    - cfg_data[24] + NET cfg_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 941120 ) N ;
    - cfg_data[25] + NET cfg_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 944480 ) N ;
    - cfg_data[26] + NET cfg_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 947840 ) N ;
    - cfg_data[27] + NET cfg_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 951200 ) N ;
    - cfg_data[28] + NET cfg_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 954560 ) N ;
    - cfg_data[29] + NET cfg_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 957920 ) N ;
    - cfg_data[30] + NET cfg_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 961280 ) N ;
    - cfg_data[31] + NET cfg_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 964640 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 968000 ) N ;
    - cfg_ready + NET cfg_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 971360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 974720 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 978080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 981440 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 984800 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 988160 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 991520 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 994880 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 998240 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1001600 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1004960 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1008320 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1011680 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1015040 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1018400 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1021760 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1025120 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1028480 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2811960 1031840 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1406160 -1100 ) ( 1406160 1100 )
        + PLACED ( 1406160 100000 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER Metal1 RECT ( 0 812440 ) ( 250000 1062440 ) ;
    - LAYER Metal2 RECT ( 0 812440 ) ( 250000 1062440 ) ;
    - LAYER Metal3 RECT ( 0 812440 ) ( 250000 1062440 ) ;
    - LAYER Metal4 RECT ( 0 812440 ) ( 250000 1062440 ) ;
    - LAYER Metal5 RECT ( 0 812440 ) ( 250000 1062440 ) ;
    - LAYER TopMetal1 RECT ( 0 812440 ) ( 250000 1062440 ) ;
    - LAYER TopMetal2 RECT ( 0 812440 ) ( 250000 1062440 ) ;
    - PLACEMENT RECT ( 0 812440 ) ( 250000 1062440 ) ;
END BLOCKAGES
NETS 40 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_hub.scan_q_reg_0_0 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_0_0_q ( u_hub.scan_q_reg_0_0 Q ) ( u_hub.scan_q_reg_0_1 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_0_1_q ( u_hub.scan_q_reg_0_1 Q ) ( u_hub.scan_q_reg_0_2 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_0_2_q ( u_hub.scan_q_reg_0_2 Q ) ( u_tuner0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_tuner0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_hub.scan_q_reg_1_0 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_1_0_q ( u_hub.scan_q_reg_1_0 Q ) ( u_hub.scan_q_reg_1_1 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_1_1_q ( u_hub.scan_q_reg_1_1 Q ) ( u_hub.scan_q_reg_1_2 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_1_2_q ( u_hub.scan_q_reg_1_2 Q ) ( u_tuner0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_tuner0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_hub.scan_q_reg_2_0 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_2_0_q ( u_hub.scan_q_reg_2_0 Q ) ( u_hub.scan_q_reg_2_1 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_2_1_q ( u_hub.scan_q_reg_2_1 Q ) ( u_hub.scan_q_reg_2_2 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_2_2_q ( u_hub.scan_q_reg_2_2 Q ) ( u_tuner1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_tuner1 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_hub.scan_q_reg_3_0 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_3_0_q ( u_hub.scan_q_reg_3_0 Q ) ( u_hub.scan_q_reg_3_1 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_3_1_q ( u_hub.scan_q_reg_3_1 Q ) ( u_hub.scan_q_reg_3_2 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_3_2_q ( u_hub.scan_q_reg_3_2 Q ) ( u_tuner1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( u_tuner1 scan_out[1] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_hub.scan_q_reg_4_0 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_4_0_q ( u_hub.scan_q_reg_4_0 Q ) ( u_hub.scan_q_reg_4_1 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_4_1_q ( u_hub.scan_q_reg_4_1 Q ) ( u_hub.scan_q_reg_4_2 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_4_2_q ( u_hub.scan_q_reg_4_2 Q ) ( u_tuner2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_tuner2 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_hub.scan_q_reg_5_0 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_5_0_q ( u_hub.scan_q_reg_5_0 Q ) ( u_hub.scan_q_reg_5_1 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_5_1_q ( u_hub.scan_q_reg_5_1 Q ) ( u_hub.scan_q_reg_5_2 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_5_2_q ( u_hub.scan_q_reg_5_2 Q ) ( u_tuner2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_tuner2 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_hub.scan_q_reg_6_0 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_6_0_q ( u_hub.scan_q_reg_6_0 Q ) ( u_hub.scan_q_reg_6_1 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_6_1_q ( u_hub.scan_q_reg_6_1 Q ) ( u_hub.scan_q_reg_6_2 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_6_2_q ( u_hub.scan_q_reg_6_2 Q ) ( u_tuner3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( u_tuner3 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_hub.scan_q_reg_7_0 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_7_0_q ( u_hub.scan_q_reg_7_0 Q ) ( u_hub.scan_q_reg_7_1 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_7_1_q ( u_hub.scan_q_reg_7_1 Q ) ( u_hub.scan_q_reg_7_2 SCD ) + USE SIGNAL ;
    - u_hub.scan_q_reg_7_2_q ( u_hub.scan_q_reg_7_2 Q ) ( u_tuner3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( u_tuner3 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
