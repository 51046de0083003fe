module cell_pair (input a, input b, input clk, output q);
  wire n;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n), .QN(q));
endmodule

module cells_approved (input a, input b, input c, input clk, output [1:0] q, output y);
  cell_pair u_pair0 (.a(a), .b(b), .clk(clk), .q(q[0]));
  cell_pair u_pair1 (.a(b), .b(c), .clk(clk), .q(q[1]));
  AO22x1_ASAP7_75t_SL u_ao (.A1(a), .A2(b), .B1(c), .B2(q[0]), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  fakeregfile_128x64 u_memory ();
endmodule
