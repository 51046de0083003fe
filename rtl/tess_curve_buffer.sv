module tess_curve_buffer
  import tess_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   write_valid,
  input  logic [RECORD_BITS-1:0] write_data,

  input  logic [1:0]             queue_release,
  output logic                   release_entry,

  output logic                   out_valid,
  output logic [RECORD_BITS-1:0] out_record
);

  localparam int DEPTH = 256;
  localparam int MACROS = 5;
  localparam int WORD_BITS = 64 * MACROS;

  // write side
  logic [7:0]           write_index;
  logic [1:0]           bank_write_enable;
  logic [6:0]           bank_write_address;
  logic [WORD_BITS-1:0] bank_write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      bank_write_enable <= '0;
    end else begin
      write_index <= write_index + 8'(write_valid);
      bank_write_enable[0] <= write_valid & ~write_index[0];
      bank_write_enable[1] <= write_valid & write_index[0];
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address <= write_index[7:1];
    bank_write_word <= WORD_BITS'(write_data);
  end

  // stored records and queue credits
  logic [8:0] stored;
  logic [8:0] credit;
  logic       issue;
  logic       stored_next_any;
  logic       credit_next_any;

  // the read of the next cycle is decided now from the counts it will see,
  // so release_entry leaves a register
  assign stored_next_any = write_valid | (stored[8:1] != '0) | (stored[0] & ~issue);
  assign credit_next_any = (queue_release != '0) | (credit[8:1] != '0) | (credit[0] & ~issue);
  assign release_entry = issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      credit <= 9'(DEPTH);
      issue <= 1'b0;
    end else begin
      stored <= stored + 9'(write_valid) - 9'(issue);
      credit <= credit + 9'(queue_release) - 9'(issue);
      issue <= stored_next_any & credit_next_any;
    end
  end

  // read command
  logic [7:0] read_index;
  logic [1:0] bank_read_enable;
  logic [6:0] bank_read_address;
  logic       command_valid;
  logic       command_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      bank_read_enable <= '0;
      command_valid <= 1'b0;
    end else begin
      read_index <= read_index + 8'(issue);
      bank_read_enable[0] <= issue & ~read_index[0];
      bank_read_enable[1] <= issue & read_index[0];
      command_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address <= read_index[7:1];
    command_bank <= read_index[0];
  end

  // macros
  logic [1:0][WORD_BITS-1:0] bank_read_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar column = 0; column < MACROS; column++) begin : g_column
      tess_sram_128x64 u_sram (
        .clk           (clk),
        .write_enable  (bank_write_enable[bank]),
        .write_address (bank_write_address),
        .write_data    (bank_write_word[64*column +: 64]),
        .read_enable   (bank_read_enable[bank]),
        .read_address  (bank_read_address),
        .read_data     (bank_read_word[bank][64*column +: 64])
      );
    end
  end

  // read data register
  logic fetch_valid;
  logic fetch_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fetch_valid <= command_valid;
      out_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= command_bank;
    out_record <= bank_read_word[fetch_bank][RECORD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && stored == 9'(DEPTH)))
        else $error("tess_curve_buffer: write into a full buffer");
      assert (credit <= 9'(DEPTH))
        else $error("tess_curve_buffer: credit %0d above %0d", credit, DEPTH);
    end
  end

endmodule
