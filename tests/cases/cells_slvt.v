module cells_slvt (input a, input b, input clk, output q);
  wire n;
  wire m;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx2_ASAP7_75t_SL u_inv (.A(n), .Y(m));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(m), .QN(q));
  DECAPx1_ASAP7_75t_R u_decap0 ();
  DECAPx1_ASAP7_75t_R u_decap1 ();
  DECAPx1_ASAP7_75t_R u_decap2 ();
  DECAPx1_ASAP7_75t_R u_decap3 ();
endmodule
