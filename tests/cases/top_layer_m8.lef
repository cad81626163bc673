# ============================================================================
# top_layer_m8.lef
# Abstract with a pin on M8 and an obstruction on V7
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sav
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 10.0 9.8 10.024 10.0 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.0 4.0 20.0 4.8 ;
    END
  END VDD
  OBS
    LAYER M7 ;
      RECT 0.0 0.0 20.0 10.0 ;
    LAYER V7 ;
      RECT 1.0 4.0 1.2 4.8 ;
  END
END sav

END LIBRARY
