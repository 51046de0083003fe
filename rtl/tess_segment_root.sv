module tess_segment_root (
  input  logic              clk,
  input  logic [16:0]       root_in,
  input  logic signed [8:0] half_in,
  input  logic              zero_in,
  output logic [16:0]       root,
  output logic signed [8:0] half,
  output logic              zero
);

  // segment of M: 2^10 wide below 2^16 and 2^11 wide above
  logic [16:0] base;
  logic [11:0] slope;

  tess_segment_root_table u_table (
    .index ({root_in[16], root_in[16] ? root_in[15:11] : root_in[14:10]}),
    .base  (base),
    .slope (slope)
  );

  logic [16:0]       line_base;
  logic [22:0]       line_rise;
  logic signed [8:0] line_half_n;
  logic              line_zero_n;

  always_ff @(posedge clk) begin
    line_base <= base;
    line_rise <= slope * (root_in[16] ? root_in[10:0] : {1'b0, root_in[9:0]});
    line_half_n <= ~half_in;
    line_zero_n <= ~zero_in;
  end

  // the rise is rounded up
  always_ff @(posedge clk) begin
    root <= line_base + 17'(line_rise[22:12]) + 17'(|line_rise[11:0]);
    half <= ~line_half_n;
    zero <= ~line_zero_n;
  end

endmodule
