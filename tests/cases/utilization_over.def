VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3780 1620 ) ;
ROW row0 asap7sc7p5t 540 270 N DO 50 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 540 540 FS DO 50 BY 1 STEP 54 0 ;
ROW row2 asap7sc7p5t 540 810 N DO 50 BY 1 STEP 54 0 ;
ROW row3 asap7sc7p5t 540 1080 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 540 270 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) FS ;
    - tap2 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) N ;
    - tap3 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) FS ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - adder0 FAx1_ASAP7_75t_R + PLACED ( 1998 270 ) N ;
    - nand0 NAND2x1_ASAP7_75t_R + PLACED ( 2754 270 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 648 540 ) FS ;
    - adder1 FAx1_ASAP7_75t_R + PLACED ( 1998 540 ) FS ;
    - nand1 NAND2x1_ASAP7_75t_R + PLACED ( 2754 540 ) FS ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 648 810 ) N ;
    - adder2 FAx1_ASAP7_75t_R + PLACED ( 1998 810 ) N ;
    - inverter2 INVx1_ASAP7_75t_R + PLACED ( 2754 810 ) N ;
    - adder3 FAx1_ASAP7_75t_R + PLACED ( 648 1080 ) FS ;
    - adder4 FAx1_ASAP7_75t_R + PLACED ( 1404 1080 ) FS ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - decap0 DECAPx1_ASAP7_75t_R + PLACED ( 2268 1080 ) FS ;
END COMPONENTS
END DESIGN
