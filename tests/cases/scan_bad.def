VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 23 ;
    - c0a SDFHx1_ASAP7_75t_R ;
    - c0b SDFHx1_ASAP7_75t_R ;
    - c0c SDFHx1_ASAP7_75t_R ;
    - c0d SDFHx1_ASAP7_75t_R ;
    - c1 SDFHx1_ASAP7_75t_R ;
    - c2 SDFHx1_ASAP7_75t_R ;
    - r2 SDFHx1_ASAP7_75t_R ;
    - c3 SDFHx1_ASAP7_75t_R ;
    - c4 SDFHx1_ASAP7_75t_R ;
    - c5 SDFHx1_ASAP7_75t_R ;
    - c5b SDFHx1_ASAP7_75t_R ;
    - c6 SDFHx1_ASAP7_75t_R ;
    - c7 SDFHx1_ASAP7_75t_R ;
    - c9 SDFHx1_ASAP7_75t_R ;
    - r0 SDFHx1_ASAP7_75t_R ;
    - r1 SDFHx1_ASAP7_75t_R ;
    - clock_buffer BUFx4_ASAP7_75t_R ;
    - clock_gate ICGx1_ASAP7_75t_L ;
    - chain_inverter INVx1_ASAP7_75t_R ;
    - crossing_buffer BUFx2_ASAP7_75t_R ;
    - enable_tie TIELOx1_ASAP7_75t_R ;
    - output_tie TIELOx1_ASAP7_75t_R ;
    - lane_b scan_block_case ;
END COMPONENTS
PINS 21 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET q_c0d + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET q_c1 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET q_r2 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET q_c3 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET q_c4 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET q_c5b + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET q_c6 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET tied_output + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET q_r0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 34 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) ;
    - core_clk_tree ( clock_buffer Y ) ( c0a CLK ) ( c0b CLK ) ( c0c CLK ) ( c0d CLK ) ( c1 CLK ) ( c2 CLK ) ( c3 CLK ) ( c4 CLK ) ( c9 CLK ) ( clock_gate CLK ) ( lane_b clk ) ;
    - gated_clk ( clock_gate GCLK ) ( c5 CLK ) ( c5b CLK ) ( c6 CLK ) ( c7 CLK ) ;
    - ring_clk ( PIN ring_clk ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ;
    - scan_en ( PIN scan_en ) ( c0a SE ) ( c0b SE ) ( c0c SE ) ( c0d SE ) ( c1 SE ) ( c2 SE ) ( r2 SE ) ( c3 SE ) ( c4 SE ) ( c5 SE ) ( c5b SE ) ( c6 SE ) ( c7 SE ) ( r0 SE ) ( r1 SE ) ( clock_gate SE ) ;
    - tied_enable ( enable_tie L ) ( c9 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( c0a SI ) ;
    - q_c0a ( c0a QN ) ( c0a D ) ( chain_inverter A ) ;
    - n_c0a ( chain_inverter Y ) ( c0b SI ) ;
    - q_c0b ( c0b QN ) ( c0b D ) ( c0c SI ) ;
    - q_c0c ( c0c QN ) ( c0c D ) ( c0d SI ) ;
    - q_c0d ( c0d QN ) ( c0d D ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( c1 SI ) ;
    - q_c1 ( c1 QN ) ( c1 D ) ( crossing_buffer A ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( c2 SI ) ;
    - q_c2 ( c2 QN ) ( c2 D ) ( r2 SI ) ;
    - q_r2 ( r2 QN ) ( r2 D ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( c3 SI ) ;
    - q_c3 ( c3 QN ) ( c3 D ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( c4 SI ) ;
    - q_c4 ( c4 QN ) ( c4 D ) ( clock_gate ENA ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( c5 SI ) ;
    - q_c5 ( c5 QN ) ( c5 D ) ( c5b SI ) ;
    - q_c5b ( c5b QN ) ( c5b D ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( c6 SI ) ;
    - q_c6 ( c6 QN ) ( c6 D ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( c7 SI ) ;
    - q_c7 ( c7 QN ) ( c7 D ) ;
    - tied_output ( output_tie L ) ( PIN scan_out[7] ) ;
    - q_c9 ( c9 QN ) ( c9 D ) ( c9 SI ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( r1 SI ) ;
    - q_r1 ( r1 QN ) ( r1 D ) ( r0 SI ) ;
    - crossing ( crossing_buffer Y ) ( r0 D ) ;
    - q_r0 ( r0 QN ) ( PIN scan_out[8] ) ;
END NETS
END DESIGN
