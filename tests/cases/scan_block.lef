VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO scan_block_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 4.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.480 0.024 0.504 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.960 0.024 0.984 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.296 0.960 4.320 0.984 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.100 0.100 4.220 4.220 ;
  END
END scan_block_case

END LIBRARY
