module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the collision check assumes rclk and wclk are one clock, as in every use. It starts once the write port
  // has been idle for eight edges in a row, which the design's reset gives: until then a gate-level run from
  // a random start state drives the enables at random. The read enable plays no part in starting it, so a
  // read port that never idles is still checked
  logic [3:0] write_idle = '0;

  always_ff @(posedge wclk) begin
    if (!write_idle[3]) begin
      write_idle <= wen_in ? 4'd0 : write_idle + 4'd1;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      assert (!write_idle[3] || !(wen_in && waddr_in == raddr_in))
        else $error("fakeregfile_128x64: read and write of address %0d on one edge", raddr_in);
    end
  end

endmodule
