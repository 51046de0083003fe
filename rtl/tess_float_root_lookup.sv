module tess_float_root_lookup (
  input  logic [15:0]       mantissa,
  input  logic signed [9:0] exponent_in,
  output logic [19:0]       base,
  output logic [11:0]       slope,
  output logic [8:0]        offset,
  output logic signed [9:0] exponent
);

  localparam int ENTRY = 32;

  function automatic logic [31:0] root(input logic [63:0] value);
    logic [31:0] result;
    logic [31:0] trial;
    result = '0;
    for (int i = 31; i >= 0; i--) begin
      trial = result | (32'd1 << i);
      if (64'(trial) * 64'(trial) <= value) begin
        result = trial;
      end
    end
    return result;
  endfunction

  // per 2^24 step of the radicand: 16 x its root plus half the chord error and a half for rounding,
  // and 16 x the chord rise
  function automatic logic [256*ENTRY-1:0] table_contents();
    logic [256*ENTRY-1:0] contents;
    logic [19:0]          start;
    logic [11:0]          rise;
    int                   bias;
    contents = '0;
    for (int index = 64; index < 256; index++) begin
      bias = (index <= 77) ? 2 : ((index <= 161) ? 1 : 0);
      start = 20'(root(64'(index) << 32) + 32'(bias) + 32'd8);
      rise = 12'((root(64'(index + 1) << 40) - root(64'(index) << 40)) >> 4);
      contents[index*ENTRY +: ENTRY] = {start, rise};
    end
    return contents;
  endfunction

  localparam logic [256*ENTRY-1:0] TABLE = table_contents();

  logic [7:0] index;

  // the radicand is m 2^16 for an even exponent and m 2^15 for an odd one
  assign index = exponent_in[0] ? {1'b0, mantissa[15:9]} : mantissa[15:8];
  assign {base, slope} = TABLE[index*ENTRY +: ENTRY];
  assign offset = exponent_in[0] ? mantissa[8:0] : {mantissa[7:0], 1'b0};
  assign exponent = (exponent_in - 10'sd15) >>> 1;

endmodule
