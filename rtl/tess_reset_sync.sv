module tess_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic sync_first;
  logic sync_second;
  logic reset_request;
  logic scan_mode_n;

  always_ff @(posedge clk) begin
    sync_first <= ~rst_n;
    sync_second <= sync_first;
  end

  assign reset_request = ~rst_n;
  assign scan_mode_n = ~scan_mode;

  // the tester drives reset directly in test modes. The bypass is one kit cell that synthesis keeps,
  // because a mux merged into the logic around it leaves rst_n on a path to the core's registers that
  // only Boolean reasoning, not the case analysis of scan_mode, removes
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (reset_request),
    .B1 (scan_mode_n),
    .B2 (sync_second),
    .Y  (rst)
  );

endmodule
