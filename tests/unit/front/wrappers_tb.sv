module wrappers_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR time %0t: %s", $time, message);
    end
  endtask

  // reset synchronizer
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic reset_out;

  tess_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (reset_out)
  );

  // synchronizer
  logic       sync_rst = 1'b1;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  tess_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  // clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;

  tess_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  // memory
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;

  tess_sram_128x64 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // values sampled at the rising edges
  logic        rst_n_edge [2];
  logic        sync_rst_edge [2];
  logic [2:0]  sync_d_edge [2];
  logic        gate_open;
  logic [63:0] memory [128];
  logic        written [128];
  logic [63:0] expect_read;
  logic        expect_known = 1'b0;
  int          gated_pulses = 0;
  int          reads_checked = 0;

  always @(posedge clk) begin
    rst_n_edge[1] <= rst_n_edge[0];
    rst_n_edge[0] <= rst_n;
    sync_rst_edge[1] <= sync_rst_edge[0];
    sync_rst_edge[0] <= sync_rst;
    sync_d_edge[1] <= sync_d_edge[0];
    sync_d_edge[0] <= sync_d;
    gate_open <= gate_enable | gate_test;
    if (gate_enable | gate_test) begin
      gated_pulses++;
    end
    if (read_enable) begin
      expect_known <= written[read_address];
      expect_read <= memory[read_address];
    end
    if (write_enable) begin
      memory[write_address] <= write_data;
      written[write_address] <= 1'b1;
    end
  end

  // gated clock follows the clock, open only if enabled at the rising edge,
  // sampled at every time step away from the clock edges
  initial begin
    forever begin
      #1;
      if ($time % 5 != 0 && gated_clk !== (clk & gate_open)) begin
        fail($sformatf("gated_clk %b with clk %b and gate open %b", gated_clk, clk, gate_open));
      end
    end
  end

  task automatic check_cycle(input int cycle);
    // two edges from rst_n to rst, both ways
    if (!scan_mode && cycle >= 3 && reset_out !== ~rst_n_edge[1]) begin
      fail($sformatf("rst %b, rst_n two edges ago %b", reset_out, rst_n_edge[1]));
    end
    if (scan_mode && reset_out !== ~rst_n) begin
      fail("scan_mode does not bypass the reset synchronizer");
    end

    // two edges from d to q, and cleared by reset
    if (cycle >= 3) begin
      if (sync_rst_edge[0] || sync_rst_edge[1]) begin
        if (sync_q !== '0) begin
          fail("tess_sync output not cleared by reset");
        end
      end else if (sync_q !== sync_d_edge[1]) begin
        fail($sformatf("tess_sync q %b, d two edges ago %b", sync_q, sync_d_edge[1]));
      end
    end

    // read data of the last read, held while read_enable is low
    if (expect_known) begin
      reads_checked++;
      if (read_data !== expect_read) begin
        fail($sformatf("read data %h, expected %h", read_data, expect_read));
      end
    end
  endtask

  int gate_delay;

  initial begin
    for (int address = 0; address < 128; address++) begin
      written[address] = 1'b0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);

      // reset inputs change at any time of the cycle
      fork
        begin
          #($urandom_range(4));
          if ($urandom_range(9) == 0) begin
            rst_n = ~rst_n;
          end
          if (cycle % 4000 == 3000) begin
            scan_mode = 1'b1;
          end else if (cycle % 4000 == 3200) begin
            scan_mode = 1'b0;
          end
          if (scan_mode) begin
            #1;
            if (reset_out !== ~rst_n) begin
              fail("scan_mode does not bypass the reset synchronizer");
            end
          end
        end
      join_none
      sync_rst = ($urandom_range(49) == 0);
      sync_d = 3'($urandom);

      // gate enables change while the clock is low or high, never on its rising edge
      gate_delay = $urandom_range(8);
      if (gate_delay >= 5) begin
        gate_delay++;
      end
      fork
        begin
          #(gate_delay);
          gate_enable = ($urandom_range(2) != 0);
          gate_test = ($urandom_range(7) == 0);
        end
      join_none

      write_enable = ($urandom_range(1) == 0);
      write_address = 7'($urandom);
      write_data = {$urandom, $urandom};
      read_enable = ($urandom_range(2) == 0);
      read_address = 7'($urandom);
`ifndef FAULT_COLLIDE
      if (write_enable && read_enable && read_address == write_address) begin
        read_address = read_address + 7'd1;
      end
`endif
    end

    $display("gated pulses %0d, reads checked %0d", gated_pulses, reads_checked);
    if (gated_pulses == 0 || reads_checked == 0) begin
      fail("coverage missed");
    end
    if (errors != 0) begin
      $display("FAIL wrappers_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS wrappers_tb");
    $finish;
  end

endmodule
