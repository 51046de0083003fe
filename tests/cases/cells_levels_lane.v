module tess_lane (input clk, input in_valid, output out_valid);
  wire n;
  wire m;
  NAND2x1_ASAP7_75t_SL u_nand (.A(in_valid), .B(in_valid), .Y(n));
  INVx2_ASAP7_75t_SL u_inv (.A(n), .Y(m));
  BUFx2_ASAP7_75t_R u_buf (.A(m), .Y());
  INVx2_ASAP7_75t_R u_inv1 (.A(m), .Y());
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(m), .QN(out_valid));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  fakeregfile_128x64 u_macro (.clk(clk));
endmodule
