module tess_float_lead #(
  parameter int WIDTH = 41
) (
  input  logic [WIDTH-1:0]         magnitude,
  output logic [$clog2(WIDTH)-1:0] lead
);

  always_comb begin
    lead = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        lead = i[$clog2(WIDTH)-1:0];
      end
    end
  end

endmodule
