VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tess_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tess_lane 0 0 ;
  SIZE 34.560 BY 51.840 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.908 0.084 25.932 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.948 0.084 12.972 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 34.476 25.908 34.560 25.932 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.080 2.160 33.480 3.760 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.080 4.760 33.480 6.360 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 34.560 51.840 ;
    LAYER M2 ;
      RECT 0.000 0.000 34.560 51.840 ;
    LAYER M3 ;
      RECT 0.000 0.000 34.560 51.840 ;
  END
END tess_lane

END LIBRARY
