module tess_segment_limit (
  input  logic [11:0] estimate,
  input  logic [20:0] ceiling,
  input  logic [10:0] clamp,
  output logic        short,
  output logic        short_next,
  output logic [10:0] lowest,
  output logic [10:0] middle,
  output logic [10:0] highest
);

  logic [15:0] square;
  logic [15:0] square_next;
  logic [15:0] difference;
  logic [15:0] difference_next;
  logic [11:0] estimate_next;

  function automatic logic [10:0] limited(input logic [12:0] value, input logic [10:0] limit);
    if (value == '0) begin
      return 11'd1;
    end else if (value > 13'(limit)) begin
      return limit;
    end
    return value[10:0];
  endfunction

  // n = ceil(sqrt(y)) is the estimate, or one or two above it, and all three are clamped beside
  // the squares; where the answer is used the squares lie within 2^13 of the ceiling, so 16 low
  // bits give the signs
  assign estimate_next = estimate + 12'd1;
  assign square = estimate * estimate;
  assign square_next = estimate_next * estimate_next;
  assign difference = square - ceiling[15:0];
  assign difference_next = square_next - ceiling[15:0];
  assign short = difference[15];
  assign short_next = difference_next[15];
  assign lowest = limited(13'(estimate), clamp);
  assign middle = limited(13'(estimate) + 13'd1, clamp);
  assign highest = limited(13'(estimate) + 13'd2, clamp);

endmodule
