# =============================================================================
# views_check_bad_slice.lef : slice abstract one row too tall, three pins
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tse_slice
  FOREIGN tse_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 62.64 BY 121.23 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  1.008 0 1.032 0.084 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 10 62.64 10.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 20 62.64 20.5 ;
    END
  END VSS
END tse_slice

END LIBRARY
