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

  // the collision check assumes rclk and wclk are one clock, as in every use. It starts at the first edge
  // with both ports idle, which the design's reset gives, because until then a gate-level run from a random
  // start state drives the enables at random
  logic armed = 1'b0;

  always_ff @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      armed <= 1'b1;
    end
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      assert (!armed || !(wen_in && waddr_in == raddr_in))
        else $error("fakeregfile_128x64: read and write of address %0d on one edge", raddr_in);
    end
  end

endmodule
