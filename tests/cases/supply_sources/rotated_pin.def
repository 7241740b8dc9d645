VERSION 5.8 ;
DESIGN ddc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -2500 ) ( 2000 2500 )
        + FIXED ( 2000 20000 ) N
      + PORT
        + LAYER TopMetal2 ( -2000 -2500 ) ( 2000 2500 )
        + FIXED ( 98000 20000 ) N
      + PORT
        + LAYER TopMetal1 ( -1100 -2000 ) ( 1100 2000 )
        + FIXED ( 50000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -2000 -2500 ) ( 2000 2500 )
        + LAYER TopMetal2 ( -2000 7500 ) ( 2000 12500 )
        + FIXED ( 2000 60000 ) N
      + PORT
        + LAYER TopMetal2 ( -2000 -2500 ) ( 2000 2500 )
        + FIXED ( 98000 60000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 40000 ) N ;
END PINS
END DESIGN
