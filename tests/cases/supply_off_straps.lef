# ----------------------------------------------------------------------------
# supply_off_straps.lef    Abstract with VSS on the M4 rails only
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO strap_stub
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 21.600 BY 21.600 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.400 0.000 2.944 21.600 ;
        RECT 13.200 0.000 13.744 21.600 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.080 21.600 1.176 ;
        RECT 0.000 11.880 21.600 11.976 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 21.600 21.600 ;
  END
END strap_stub

END LIBRARY
