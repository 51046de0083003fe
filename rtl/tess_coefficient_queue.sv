module tess_coefficient_queue
  import tess_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,

  input  logic [1:0]            pop,
  output logic [8:0]            available,
  output logic [1:0]            read_valid,
  output logic [ENTRY_BITS-1:0] read_entry0,
  output logic [ENTRY_BITS-1:0] read_entry1
);

  localparam int DEPTH = 256;
  localparam int MACROS = 5;
  localparam int READ_LATENCY = 3;

  // write side
  logic [7:0]            write_index;
  logic [1:0]            bank_write_enable;
  logic [6:0]            bank_write_address;
  logic [ENTRY_BITS-1:0] bank_write_word;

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
    bank_write_word <= write_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      available <= '0;
    end else begin
      available <= available + 9'(write_valid) - 9'(pop);
    end
  end

  // read command
  logic [7:0]      head;
  logic [6:0]      head_next_address;
  logic [1:0]      bank_read_enable;
  logic [1:0][6:0] bank_read_address;
  logic [1:0]      command_valid;
  logic            command_swap;

  assign head_next_address = head[7:1] + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      bank_read_enable <= '0;
      command_valid <= '0;
    end else begin
      head <= head + 8'(pop);
      bank_read_enable[0] <= pop[1] | (pop[0] & ~head[0]);
      bank_read_enable[1] <= pop[1] | (pop[0] & head[0]);
      command_valid <= {pop[1], pop[1] | pop[0]};
    end
  end

  // an odd head reads bank 1 first and bank 0 one row further on
  always_ff @(posedge clk) begin
    bank_read_address[0] <= head[0] ? head_next_address : head[7:1];
    bank_read_address[1] <= head[7:1];
    command_swap <= head[0];
  end

  // macros
  logic [1:0][ENTRY_BITS-1:0] bank_read_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar column = 0; column < MACROS; column++) begin : g_column
      tess_sram_128x64 u_sram (
        .clk           (clk),
        .write_enable  (bank_write_enable[bank]),
        .write_address (bank_write_address),
        .write_data    (bank_write_word[64*column +: 64]),
        .read_enable   (bank_read_enable[bank]),
        .read_address  (bank_read_address[bank]),
        .read_data     (bank_read_word[bank][64*column +: 64])
      );
    end
  end

  // read data registers
  logic [1:0] fetch_valid;
  logic       fetch_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
      read_valid <= '0;
    end else begin
      fetch_valid <= command_valid;
      read_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_swap <= command_swap;
    read_entry0 <= bank_read_word[fetch_swap];
    read_entry1 <= bank_read_word[~fetch_swap];
  end

  // the checks below hold from the first reset on: from a random start state they hold nothing before
  // it. The flag only feeds checks, so synthesis drops it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (pop != 2'd3)
        else $error("tess_coefficient_queue: pop of 3");
      assert (9'(pop) <= available)
        else $error("tess_coefficient_queue: pop of %0d with %0d available", pop, available);
      assert (!(write_valid && available == 9'(DEPTH)))
        else $error("tess_coefficient_queue: write into a full queue");
    end
  end

endmodule
