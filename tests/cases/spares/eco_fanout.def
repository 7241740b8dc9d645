VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_tuner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249600 45360 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 15120 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 18900 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 22680 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 26460 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 30240 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 34020 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_0_1 CoreSite 124800 7560 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1_1 CoreSite 124800 11340 FS DO 250 BY 1 STEP 480 0 ;
COMPONENTS 18 ;
    - u_core.state_reg sg13g2_sdfrbpq_1 + PLACED ( 9600 7560 ) N ;
    - u_core._10_ sg13g2_nand2_1 + PLACED ( 100800 30240 ) N ;
    - u_core._11_ sg13g2_inv_1 + PLACED ( 148800 7560 ) N ;
    - spare_g00_low0 sg13g2_tielo + FIXED ( 38400 18900 ) FS ;
    - spare_g00_inv0 sg13g2_inv_1 + FIXED ( 40320 18900 ) FS ;
    - spare_g00_inv1 sg13g2_inv_1 + FIXED ( 41760 18900 ) FS ;
    - spare_g00_nand0 sg13g2_nand2_1 + FIXED ( 43200 18900 ) FS ;
    - spare_g00_nand1 sg13g2_nand2_1 + FIXED ( 45120 18900 ) FS ;
    - spare_g00_nor0 sg13g2_nor2_1 + FIXED ( 47040 18900 ) FS ;
    - spare_g00_low1 sg13g2_tielo + FIXED ( 48960 18900 ) FS ;
    - spare_g00_nor1 sg13g2_nor2_1 + FIXED ( 50880 18900 ) FS ;
    - spare_g00_xnor0 sg13g2_xnor2_1 + FIXED ( 52800 18900 ) FS ;
    - spare_g00_mux0 sg13g2_mux2_1 + FIXED ( 56640 18900 ) FS ;
    - spare_g00_low2 sg13g2_tielo + FIXED ( 61440 18900 ) FS ;
    - spare_g00_aoi0 sg13g2_a21oi_1 + FIXED ( 63360 18900 ) FS ;
    - spare_g00_buf0 sg13g2_buf_8 + FIXED ( 65760 18900 ) FS ;
    - spare_g00_high0 sg13g2_tiehi + FIXED ( 72000 18900 ) FS ;
    - spare_g00_flop0 sg13g2_sdfrbpq_1 + FIXED ( 73920 18900 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20160 360 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 24960 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 29760 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 34560 360 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 39360 360 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 44160 360 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( u_core.state_reg CLK ) ( spare_g00_flop0 CLK ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( u_core._10_ A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core.state_reg RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_core.state_reg SCD ) + USE SIGNAL ;
    - u_core.d ( u_core._10_ Y ) ( u_core.state_reg D ) + USE SIGNAL ;
    - u_core.q ( u_core.state_reg Q ) ( spare_g00_inv0 A ) + USE SIGNAL ;
    - eco_n1 ( spare_g00_inv0 Y ) ( spare_g00_nand1 A ) + USE SIGNAL ;
    - eco_n2 ( spare_g00_nand1 Y ) ( u_core._11_ A ) + USE SIGNAL ;
    - out_y ( u_core._11_ Y ) ( PIN out_y ) + USE SIGNAL ;
    - spare_g00_tie_low0 ( spare_g00_low0 L_LO ) ( spare_g00_inv1 A ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) + USE SIGNAL ;
    - spare_g00_tie_low1 ( spare_g00_low1 L_LO ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_xnor0 A ) ( spare_g00_xnor0 B ) ( spare_g00_mux0 A0 ) ( spare_g00_mux0 A1 ) ( spare_g00_mux0 S ) + USE SIGNAL ;
    - spare_g00_tie_low2 ( spare_g00_low2 L_LO ) ( spare_g00_aoi0 A1 ) ( spare_g00_aoi0 A2 ) ( spare_g00_aoi0 B1 ) ( spare_g00_buf0 A ) ( spare_g00_flop0 SCD ) ( spare_g00_flop0 D ) ( spare_g00_flop0 SCE ) ( u_core._10_ B ) ( u_core.state_reg SCE ) + USE SIGNAL ;
    - spare_g00_tie_high0 ( spare_g00_high0 L_HI ) ( spare_g00_flop0 RESET_B ) ( spare_g00_nand1 B ) + USE SIGNAL ;
END NETS
END DESIGN
