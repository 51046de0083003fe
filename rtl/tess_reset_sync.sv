module tess_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first <= ~rst_n;
    sync_second <= sync_first;
  end

  // the tester drives reset directly in test modes
  assign rst = scan_mode ? ~rst_n : sync_second;

endmodule
