package tess_pkg;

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

  // coefficient queue entry fields
  localparam int ENT_P0_LSB = 0;
  localparam int ENT_PE_LSB = 48;
  localparam int ENT_TAG_LSB = 96;
  localparam int ENT_COUNT_LSB = 112;
  localparam int ENT_KIND = 123;
  localparam int ENT_RECIP_LSB = 124;
  localparam int ENT_RECIP_BITS = 40;
  localparam int ENT_A_X_LSB = 164;
  localparam int ENT_A_Y_LSB = 191;
  localparam int ENT_B_X_LSB = 218;
  localparam int ENT_B_Y_LSB = 244;
  localparam int ENT_C_X_LSB = 270;
  localparam int ENT_C_Y_LSB = 295;
  localparam int ENT_H_X_LSB = 164;
  localparam int ENT_H_Y_LSB = 205;
  localparam int ENT_WM1_LSB = 246;

  // fixed pipeline depths
  localparam int SEGMENT_LATENCY = 16;

endpackage
