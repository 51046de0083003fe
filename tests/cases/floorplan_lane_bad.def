VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tess_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34560 51300 ) ;
ROW row0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_port.in_valid SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_port.out_valid SDFHx1_ASAP7_75t_R + PLACED ( 25000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 25920 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 34548 12960 ) N ;
    - in_k[0] + NET in_k[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 8640 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 17280 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 34560 ) N ;
    - out_vertex[0] + NET out_vertex[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 34548 30240 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 17280 3000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 33480 1080 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 3000 ) ( 33480 3000 )
      NEW M9 1600 + SHAPE STRIPE ( 17280 1080 ) ( 17280 48920 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_port.in_valid CLK ) ( u_port.out_valid CLK ) ;
    - in_valid ( PIN in_valid ) ( u_port.in_valid D ) ;
    - scan_en ( PIN scan_en ) ( u_port.in_valid SE ) ( u_port.out_valid SE ) ;
    - out_valid ( PIN out_valid ) ( u_port.out_valid QN )
      + ROUTED M8 ( 5000 34560 ) ( 25000 * ) ;
    - in_k[0] ( PIN in_k[0] ) ( u_port.out_valid D ) ;
END NETS
END DESIGN
