VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW row0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW row2 asap7sc7p5t 1080 38610 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - macro_turned fakeregfile_128x64 + FIXED ( 1580 5000 ) FS ;
    - macro_overlap fakeregfile_128x64 + FIXED ( 5000 5000 ) N ;
    - macro_loose fakeregfile_128x64 + PLACED ( 30000 1080 ) N ;
    - cell_near_macro NAND2x1_ASAP7_75t_R + PLACED ( 14000 6000 ) N ;
    - flop_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
    - flop_scan SDFHx1_ASAP7_75t_R + PLACED ( 50000 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - cin_valid + NET cin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59988 20000 ) N ;
    - vout_valid + NET vout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 39988 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 12 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 39988 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59988 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 55080 1080 ) ;
END SPECIALNETS
NETS 5 ;
    - cin_valid ( PIN cin_valid ) ( cell_near_macro A ) ;
    - vout_valid ( PIN vout_valid ) ( flop_plain QN )
      + ROUTED M8 ( 10000 20000 ) ( 30000 * ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_mode ( PIN scan_mode ) ( flop_scan SE ) ;
    - ring_in_valid ( PIN ring_in_valid ) ( flop_scan D ) ;
END NETS
END DESIGN
