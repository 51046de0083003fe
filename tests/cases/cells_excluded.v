module cells_excluded (input a, input b, input c, input d, input clk, output q, output y);
  wire n;
  NAND4xp75_ASAP7_75t_R u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n));
  AO222x2_ASAP7_75t_L u_ao (.A1(a), .A2(b), .B1(c), .B2(d), .C1(n), .C2(a), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n), .QN(q));
endmodule
