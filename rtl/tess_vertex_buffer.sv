module tess_vertex_buffer
  import tess_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   gate_force,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic [VERTEX_BITS-1:0] write_vertex,
  output logic [9:0]             written,

  input  logic [3:0]             read_enable,
  input  logic [3:0][6:0]        read_address,
  output logic [3:0][63:0]       read_data
);

  // write side
  logic                   write_clk;
  logic [3:0]             bank_write;
  logic [6:0]             write_address;
  logic [VERTEX_BITS-1:0] write_data;

  tess_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid | (|bank_write) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // written counts a vertex on the edge that hands it to its bank. The drain's read enables are
  // registered, so its first read of the vertex reaches the bank one cycle after the write.
  always_ff @(posedge write_clk) begin
    if (rst) begin
      written <= '0;
      bank_write <= '0;
    end else begin
      written <= written + 10'(write_valid);
      for (int b = 0; b < 4; b++) begin
        bank_write[b] <= write_valid & (written[1:0] == 2'(b));
      end
    end
  end

  // gate checks
  // the gate is shut while the unit is idle with gating on, and open while forced. The gated clock
  // is sampled on the falling edge of clk, where one that rose on the edge before is still high
  gate_stopped : assert property (@(negedge clk) !scan_en && !gate_force && !write_valid && bank_write == '0 |=> !write_clk);
  gate_running : assert property (@(negedge clk) gate_force |=> write_clk);

  always_ff @(posedge write_clk) begin
    write_address <= written[8:2];
    write_data <= write_vertex;
  end

  // banks by vertex index
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tess_sram_128x64 u_sram (
      .clk           (clk),
      .write_enable  (bank_write[b]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b])
    );
  end

endmodule
