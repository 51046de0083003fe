VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tess ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW row0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 1080 98650 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_lane\[0\].u_lane tess_lane + FIXED ( 20000 9600 ) N ;
    - g_lane\[1\].u_lane tess_lane + FIXED ( 60000 10260 ) N ;
    - g_lane\[2\].u_lane tess_lane + FIXED ( 100000 17280 ) FN ;
    - u_vertex_buffer.g_bank\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 150000 8640 ) FS ;
    - u_drain.flop SDFHx1_ASAP7_75t_R + PLACED ( 180000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - vout_valid + NET vout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 199988 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 170000 12 ) N ;
END PINS
NETS 2 ;
    - vout_valid ( PIN vout_valid ) ( u_drain.flop QN ) ;
    - scan_en ( PIN scan_en ) ( u_drain.flop SE ) ;
END NETS
END DESIGN
