# Broken abstract for the hand-off read-back test: pin d[1] is missing
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN handoff_case 0 0 ;
  SIZE 5.4 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.2 0.192 1.224 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.4 0.192 2.424 ;
    END
  END d[0]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.208 4.8 5.4 4.824 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1 0 1.12 5.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 3 0 3.12 5.4 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 5.4 5.4 ;
    LAYER M2 ;
      RECT 0 0 5.4 5.4 ;
    LAYER M3 ;
      RECT 0 0 5.4 5.4 ;
    LAYER M4 ;
      RECT 0 0 5.4 5.4 ;
  END
END handoff_case

END LIBRARY
