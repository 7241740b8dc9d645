VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 200.16 BY 120.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 60.68 0.72 60.88 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 40.28 0.72 40.48 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.654800 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  99.84 120.24 100.04 120.96 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  196.16 11.1 200.16 16.1 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  0 11.1 4 16.1 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  100.36 0 102.56 4 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 200.16 120.96 ;
  END
END block
END LIBRARY
