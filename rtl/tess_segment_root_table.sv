module tess_segment_root_table (
  input  logic [15:0]       mantissa,
  input  logic signed [9:0] exponent,
  output logic [22:0]       low,
  output logic [19:0]       rise,
  output logic [5:0]        offset
);

  localparam int ENTRY = 31;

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

  // per 2^10 step of the mantissa: 2^8 x the root of m 2^p at the step, and 2^12 x the chord rise
  function automatic logic [64*ENTRY-1:0] table_contents();
    logic [64*ENTRY-1:0] contents;
    logic [63:0]         start;
    logic [16:0]         bottom;
    logic [13:0]         step;
    contents = '0;
    for (int index = 0; index < 64; index++) begin
      start = (64'd32768 + 64'(index % 32) * 64'd1024) << (index / 32);
      bottom = 17'(root(start << 16));
      step = 14'(root((start + (64'd1024 << (index / 32))) << 24) - root(start << 24));
      contents[index*ENTRY +: ENTRY] = {bottom, step};
    end
    return contents;
  endfunction

  localparam logic [64*ENTRY-1:0] TABLE = table_contents();

  logic [5:0]        index;
  logic [16:0]       bottom;
  logic [13:0]       step;
  logic signed [9:0] half;
  logic [4:0]        shift;

  // root of m 2^p, scaled by 2^(e >> 1) here so that no shift follows the product;
  // 12 fraction bits are kept
  assign index = {exponent[0], mantissa[14:10]};
  assign {bottom, step} = TABLE[index*ENTRY +: ENTRY];
  assign offset = mantissa[9:4];
  assign half = exponent >>> 1;
  assign shift = (half > 10'sd2) ? 5'd6 : ((half < -10'sd10) ? 5'd18 : 5'(10'sd8 - half));
  assign low = 23'(({bottom, 12'b0}) >> shift);
  assign rise = 20'(({step, 12'b0}) >> shift);

endmodule
