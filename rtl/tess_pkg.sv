package tess_pkg;

  // lane count of the design's build, which the layout is built at; the top's LANES and the lane's
  // take it as their default and the testbench reads it, so all stand at one value and no instance
  // overrides it. The testbench's runs at other lane counts build the whole design at theirs through
  // the define TESS_TB_LANES, which their compile gives every file
`ifdef TESS_TB_LANES
  localparam int DEFAULT_LANES = `TESS_TB_LANES;
`else
  localparam int DEFAULT_LANES = 3;
`endif

  // records that the scheduler broadcasts to the lanes at a lane count
  function automatic int records_for(input int lanes);
    return (lanes == 1) ? 1 : ((lanes == 4) ? 3 : 2);
  endfunction

  // record as stored in the curve buffer: {tag, data}
  localparam int RECORD_BITS = 272;
  localparam int ENTRY_BITS = 320;
  localparam int VERTEX_BITS = 64;
  localparam int COUNT_BITS = 11;
  localparam int RING_BITS = 48;

  // curve record fields
  localparam int REC_W_LSB = 192;
  localparam int REC_KIND = 208;
  localparam int REC_TAG_LSB = 256;

  // coefficient queue entry fields, shared by both kinds
  localparam int ENT_P0_LSB = 0;
  localparam int ENT_TAG_LSB = 48;
  localparam int ENT_COUNT_LSB = 112;
  localparam int ENT_KIND = 123;

  // cubic: a, b' n and c' n^2 of each axis
  localparam int ENT_A_X_LSB = 64;
  localparam int ENT_C_X_LSB = 124;
  localparam int ENT_C_Y_LSB = 169;
  localparam int ENT_B_X_LSB = 214;
  localparam int ENT_B_Y_LSB = 250;
  localparam int ENT_A_Y_LSB = 286;

  // conic: the linear and square terms of each axis, and of the denominator
  localparam int ENT_E1_LSB = 64;
  localparam int ENT_E2_LSB = 91;
  localparam int ENT_U1_X_LSB = 124;
  localparam int ENT_U1_Y_LSB = 176;
  localparam int ENT_U2_X_LSB = 228;
  localparam int ENT_U2_Y_LSB = 271;

  // fixed pipeline depths
  localparam int SEGMENT_LATENCY = 16;

endpackage
