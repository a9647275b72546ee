# The top's abstract with an M3 obstruction over the whole block, keep-out
# included, and VSS on M8 in place of M9
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hiu_top
  FOREIGN hiu_top 0 0 ;
  CLASS BLOCK ;
  SIZE 520.398 BY 271.35 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 135.648 0.4 135.672 ;
    END
  END core_clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  20.016 270.95 20.064 271.35 ;
    END
  END ring_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  511.88 1.071 513.48 270.279 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  508.28 1.071 509.88 270.279 ;
    END
  END VSS
  OBS
    LAYER M2 ;
     RECT  0.000 0.000 520.398 231.350 ;
     RECT  0.000 231.350 480.398 271.350 ;
    LAYER M3 ;
     RECT  0 0 520.398 271.35 ;
  END
END hiu_top
END LIBRARY
