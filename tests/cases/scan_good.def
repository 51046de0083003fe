VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 18 ;
    - c0a SDFHx1_ASAP7_75t_R ;
    - c0b SDFHx1_ASAP7_75t_R ;
    - c1 SDFHx1_ASAP7_75t_R ;
    - c2 SDFHx1_ASAP7_75t_R ;
    - c3 SDFHx1_ASAP7_75t_R ;
    - c4 SDFHx1_ASAP7_75t_R ;
    - c5 SDFHx1_ASAP7_75t_R ;
    - c6 SDFHx1_ASAP7_75t_R ;
    - c7 SDFHx1_ASAP7_75t_R ;
    - r0 SDFHx1_ASAP7_75t_R ;
    - r1 SDFHx1_ASAP7_75t_R ;
    - clock_buffer BUFx4_ASAP7_75t_R ;
    - clock_gate ICGx1_ASAP7_75t_L ;
    - enable_a BUFx4_ASAP7_75t_R ;
    - enable_b BUFx4_ASAP7_75t_R ;
    - chain_inverter INVx1_ASAP7_75t_R ;
    - crossing_buffer BUFx2_ASAP7_75t_R ;
    - lane_a scan_block_case ;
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
    - scan_out[0] + NET q_c0b + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET q_c1 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET q_c2 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET q_c3 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET q_c4 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET q_c5 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET q_c6 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET q_c7 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET q_r1 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 30 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) ;
    - core_clk_tree ( clock_buffer Y ) ( c0a CLK ) ( c0b CLK ) ( c1 CLK ) ( c2 CLK ) ( c3 CLK ) ( c4 CLK ) ( clock_gate CLK ) ( lane_a clk ) ;
    - gated_clk ( clock_gate GCLK ) ( c5 CLK ) ( c6 CLK ) ( c7 CLK ) ;
    - ring_clk ( PIN ring_clk ) ( r0 CLK ) ( r1 CLK ) ;
    - scan_en ( PIN scan_en ) ( enable_a A ) ( enable_b A ) ;
    - scan_en_a ( enable_a Y ) ( c0a SE ) ( c0b SE ) ( c1 SE ) ( c2 SE ) ( c3 SE ) ( c4 SE ) ( clock_gate SE ) ;
    - scan_en_b ( enable_b Y ) ( c5 SE ) ( c6 SE ) ( c7 SE ) ( r0 SE ) ( r1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( c0a SI ) ;
    - q_c0a ( c0a QN ) ( c0a D ) ( chain_inverter A ) ;
    - n_c0a ( chain_inverter Y ) ( c0b SI ) ;
    - q_c0b ( c0b QN ) ( c0b D ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( lane_a scan_in[0] ) ;
    - lane_a_out ( lane_a scan_out[0] ) ( c1 SI ) ;
    - q_c1 ( c1 QN ) ( c1 D ) ( crossing_buffer A ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( c2 SI ) ;
    - q_c2 ( c2 QN ) ( c2 D ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( c3 SI ) ;
    - q_c3 ( c3 QN ) ( c3 D ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( c4 SI ) ;
    - q_c4 ( c4 QN ) ( c4 D ) ( clock_gate ENA ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( c5 SI ) ;
    - q_c5 ( c5 QN ) ( c5 D ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( c6 SI ) ;
    - q_c6 ( c6 QN ) ( c6 D ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( c7 SI ) ;
    - q_c7 ( c7 QN ) ( c7 D ) ( PIN scan_out[7] ) ;
    - crossing ( crossing_buffer Y ) ( r0 D ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( r0 SI ) ;
    - q_r0 ( r0 QN ) ( r1 SI ) ( r1 D ) ;
    - q_r1 ( r1 QN ) ( PIN scan_out[8] ) ;
END NETS
END DESIGN
