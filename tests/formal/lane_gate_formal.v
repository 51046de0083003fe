// proves part PART of the probe's relation from every part at the steps before
module lane_gate_formal (
  input clk, input rst, input gate_force_a, input gate_force_b, input in_valid,
  input [10:0] in_k, input [1:0] in_select, input [639:0] in_records);
  wire [20:0] same;
  lane_gate_probe probe (.clk(clk), .rst(rst), .gate_force_a(gate_force_a), .gate_force_b(gate_force_b),
    .in_valid(in_valid), .in_k(in_k), .in_select(in_select), .in_records(in_records), .same(same));
  reg clk_last;
  reg started;
  reg [20:0] same_last;
  always @($global_clock) begin
    clk_last <= clk;
    started <= 1'b1;
    same_last <= same;
    assume (clk != clk_last);
    if (started) assume (&same_last);
  end
  always @* assert (same[`PART]);
endmodule
