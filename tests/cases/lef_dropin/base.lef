# Four-pin block for the drop-in check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 12.96 BY 8.64 ;
  PIN ch_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.32 0.084 4.344 ;
    END
  END ch_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  6.48 0 6.504 0.084 ;
    END
  END core_clk
  PIN sch_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.876 2.88 12.96 2.904 ;
    END
  END sch_rsp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.16 0 3.86 8.64 ;
        RECT  8.64 0 10.34 8.64 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 12.96 8.64 ;
    LAYER M4 ;
     RECT  0.3 0.3 12.66 8.34 ;
  END
END small_block
END LIBRARY
