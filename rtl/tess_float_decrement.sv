module tess_float_decrement (
  input  logic              zero_in,
  input  logic [15:0]       mantissa_in,
  input  logic signed [9:0] exponent_in,
  output logic              zero,
  output logic [15:0]       mantissa,
  output logic signed [9:0] exponent
);

  logic [15:0] difference;
  logic [3:0]  lead;

  // exact below 2; from 2 up a value less one rounds back up to itself, except at exactly 2
  assign difference = mantissa_in - (16'd1 << (-exponent_in));

  always_comb begin
    lead = '0;
    for (int i = 0; i < 16; i++) begin
      if (difference[i]) begin
        lead = i[3:0];
      end
    end
  end

  always_comb begin
    zero = zero_in;
    mantissa = mantissa_in;
    exponent = exponent_in;
    if (exponent_in < -10'sd15) begin
      zero = 1'b1;
    end else if (exponent_in == 10'sd1) begin
      if (mantissa_in == 16'h8000) begin
        mantissa = 16'hffff;
        exponent = '0;
      end
    end else if (exponent_in <= 10'sd0) begin
      zero = zero_in | (difference == '0);
      mantissa = difference << (4'd15 - lead);
      exponent = exponent_in - 10'(4'd15 - lead);
    end
  end

endmodule
