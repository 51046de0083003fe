module tess_coefficient_reciprocal (
  input  logic        clk,
  input  logic [10:0] count,
  output logic [39:0] reciprocal
);

  localparam int STAGES = 7;

  // floor((2^41 + n) / 2n) for n = 2 to 16, and 0 for n = 1
  function automatic logic [16*40-1:0] table_contents();
    logic [16*40-1:0] contents;
    logic [63:0]      value;
    contents = '0;
    for (int n = 2; n <= 16; n++) begin
      value = ((64'd1 << 41) + 64'(n)) / (64'(2 * n));
      contents[(n-1)*40 +: 40] = value[39:0];
    end
    return contents;
  endfunction

  localparam logic [16*40-1:0] SMALL = table_contents();

  // steps of the radix-8 division in each stage
  function automatic int steps(input int stage);
    return (stage == 0 || stage == STAGES - 1) ? 1 : 2;
  endfunction

  logic [10:0] count_q [STAGES];
  logic [12:0] triple_q [STAGES];
  logic [13:0] quintuple_q [STAGES];
  logic [13:0] septuple_q [STAGES];
  logic [10:0] remainder_q [STAGES];
  logic [35:0] quotient_q [STAGES];
  logic [39:0] small_q [STAGES];

  // for n >= 17 the quotient has 36 bits, and 2^41 >> 36 = 32 is below 2n
  assign count_q[0] = count;
  assign triple_q[0] = {2'b0, count} + {1'b0, count, 1'b0};
  assign quintuple_q[0] = {3'b0, count} + {1'b0, count, 2'b0};
  assign septuple_q[0] = {count, 3'b0} - {3'b0, count};
  assign remainder_q[0] = 11'd32;
  assign quotient_q[0] = '0;
  logic [3:0] small_index;

  assign small_index = count[3:0] - 4'd1;
  assign small_q[0] = (count <= 11'd16 && count != '0) ? SMALL[small_index*40 +: 40] : '0;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = (s == 0) ? 0 : 2 * s - 1;
    localparam int COUNT = steps(s);

    logic [10:0] remainder [COUNT+1];
    logic [35:0] bits [COUNT+1];

    always_comb begin
      logic [13:0] multiple [8];
      multiple[0] = '0;
      multiple[1] = {2'b0, count_q[s], 1'b0};
      multiple[2] = {1'b0, count_q[s], 2'b0};
      multiple[3] = {triple_q[s], 1'b0};
      multiple[4] = {count_q[s], 3'b0};
      multiple[5] = {quintuple_q[s][12:0], 1'b0};
      multiple[6] = {triple_q[s][11:0], 2'b0};
      multiple[7] = {septuple_q[s][12:0], 1'b0};
      remainder[0] = remainder_q[s];
      bits[0] = quotient_q[s];
      for (int i = 0; i < COUNT; i++) begin
        logic [14:0] shifted;
        logic [14:0] difference [8];
        logic [7:0]  fits;
        logic [7:0]  pick;
        logic [10:0] next;
        logic [2:0]  digit;
        int          step;
        step = FIRST + i;
        // dividend bits 35 down to 0 are zero but for n in bits 10 to 0
        shifted = {1'b0, remainder[i], 3'b0} | 15'(({25'b0, count_q[s]} >> (33 - 3 * step)) & 36'h7);
        // the differences fall with the multiple, so the digit is the last one that fits
        for (int j = 0; j < 8; j++) begin
          difference[j] = shifted - {1'b0, multiple[j]};
          fits[j] = ~difference[j][14];
        end
        for (int j = 0; j < 8; j++) begin
          pick[j] = fits[j] & ((j == 7) ? 1'b1 : ~fits[(j + 1) % 8]);
        end
        next = '0;
        digit = '0;
        for (int j = 0; j < 8; j++) begin
          next = next | ({11{pick[j]}} & difference[j][10:0]);
          digit = digit | ({3{pick[j]}} & 3'(j));
        end
        remainder[i+1] = next;
        bits[i+1] = {bits[i][32:0], digit};
      end
    end

    if (s < STAGES - 1) begin : g_register
      always_ff @(posedge clk) begin
        count_q[s+1] <= count_q[s];
        triple_q[s+1] <= triple_q[s];
        quintuple_q[s+1] <= quintuple_q[s];
        septuple_q[s+1] <= septuple_q[s];
        remainder_q[s+1] <= remainder[COUNT];
        quotient_q[s+1] <= bits[COUNT];
        small_q[s+1] <= small_q[s];
      end
    end else begin : g_output
      always_ff @(posedge clk) begin
        reciprocal <= (count_q[s] <= 11'd16) ? small_q[s] : {4'b0, bits[COUNT]};
      end
    end
  end

endmodule
