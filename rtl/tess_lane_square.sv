module tess_lane_square (
  input  logic [31:0] value,
  output logic [63:0] partial [2]
);

  // the two partial rows add up to value^2, from the diagonal and the doubled cross products
  localparam int ROWS = 17;

  logic [63:0] rows [ROWS];

  function automatic logic [63:0] cross_row(input logic [31:0] bits, input int i);
    logic [63:0] row;
    row = '0;
    row[2*i] = bits[i];
    for (int j = i + 1; j < 32; j++) begin
      row[i+j+1] = bits[i] & bits[j];
    end
    return row;
  endfunction

  // row i spans bits 2i to i + 32, so rows i and i + 16 never overlap for i > 0
  always_comb begin
    rows[0] = cross_row(value, 0);
    rows[16] = cross_row(value, 16);
    for (int i = 1; i < 16; i++) begin
      rows[i] = cross_row(value, i) | cross_row(value, i + 16);
    end
  end

  tess_lane_carry_save #(
    .WIDTH (64),
    .ROWS  (ROWS),
    .LEFT  (2)
  ) u_carry_save (
    .rows  (rows),
    .left  (partial)
  );

endmodule
