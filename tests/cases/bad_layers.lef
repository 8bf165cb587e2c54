# ----------------------------------------------------------------------------
# bad_layers.lef    Macro with a pin on M8, for the layer check
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO strap_stub
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.160 BY 2.160 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0.000 0.000 0.544 2.160 ;
      LAYER M8 ;
        RECT 0.000 0.800 2.160 1.360 ;
    END
  END VDD
  OBS
    LAYER M6 ;
      RECT 0.000 0.000 2.160 2.160 ;
  END
END strap_stub

END LIBRARY
