`timescale 1ns/10ps

module scan_tb;

  localparam realtime HALF_PERIOD = 5.0;
  localparam realtime RING_OFFSET = 3.0;
  localparam int TAIL = 256;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         cin_valid;
  logic         cin_ready;
  logic [255:0] cin_data;
  logic [15:0]  cin_tag;
  logic         vout_valid;
  logic         vout_ready;
  logic [255:0] vout_data;
  logic [3:0]   vout_mask;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  tess dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cin_valid      (cin_valid),
    .cin_ready      (cin_ready),
    .cin_data       (cin_data),
    .cin_tag        (cin_tag),
    .vout_valid     (vout_valid),
    .vout_ready     (vout_ready),
    .vout_data      (vout_data),
    .vout_mask      (vout_mask),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain lengths, clocks, inversions and the flops' outputs, from the chain file
  `include "scan_chains.svh"

  localparam int CYCLES = (DOMAIN_LENGTH[0] > DOMAIN_LENGTH[1] ? DOMAIN_LENGTH[0] : DOMAIN_LENGTH[1]) + TAIL + 1;

  bit history [CHAINS][CYCLES];
  int flop_errors [CHAINS];
  int output_errors [CHAINS];
  int output_checks [CHAINS];
  int output_ones [CHAINS];

  // after edges rising edges: flop k holds the bit driven before edge edges - k, and scan_out the one before edge edges - length + 1
  task automatic check_and_drive(input bit ring, input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING[chain] != ring) begin
        continue;
      end
      for (int k = 0; k < LENGTH[chain] && k < edges; k++) begin
        if (state[chain][k] !== (history[chain][edges - 1 - k] ^ PARITY[chain][k])) begin
          if (flop_errors[chain] < 5) begin
            $display("chain %0d: flop %0d reads %b after %0d edges", chain, k, state[chain][k], edges);
          end
          flop_errors[chain]++;
        end
      end
      if (edges >= LENGTH[chain]) begin
        if (scan_out[chain] !== (history[chain][edges - LENGTH[chain]] ^ OUTPUT_PARITY[chain])) begin
          if (output_errors[chain] < 5) begin
            $display("chain %0d: scan_out reads %b after %0d edges", chain, scan_out[chain], edges);
          end
          output_errors[chain]++;
        end
        output_checks[chain]++;
        output_ones[chain] += int'(scan_out[chain]);
      end
      history[chain][edges] = 1'($urandom);
      scan_in[chain] = history[chain][edges];
    end
  endtask

  // data inputs change at random, which a shift must ignore
  task automatic scramble_inputs();
    core_rst_n = 1'($urandom);
    ring_rst_n = 1'($urandom);
    cin_valid = 1'($urandom);
    for (int word = 0; word < 8; word++) begin
      cin_data[word * 32 +: 32] = $urandom;
    end
    cin_tag = 16'($urandom);
    vout_ready = 1'($urandom);
    ring_in_valid = 1'($urandom);
    ring_in_data = {16'($urandom), $urandom};
  endtask

  task automatic run_clock(input bit ring, input realtime offset);
    int edges;
    edges = 0;
    #offset;
    forever begin
      if (!ring) begin
        scramble_inputs();
      end
      check_and_drive(ring, edges);
      if (edges == DOMAIN_LENGTH[ring] + TAIL) begin
        break;
      end
      #HALF_PERIOD;
      if (ring) ring_clk = 1'b1; else core_clk = 1'b1;
      #HALF_PERIOD;
      if (ring) ring_clk = 1'b0; else core_clk = 1'b0;
      edges++;
    end
  endtask

  initial begin
    int failures;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    scramble_inputs();
    fork
      run_clock(1'b0, 0.0);
      run_clock(1'b1, RING_OFFSET);
    join
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops on %s, %0d inversions, %0d scan_out checks, %0d scan_out and %0d flop mismatches",
        chain, LENGTH[chain], RING[chain] ? "ring_clk" : "core_clk", INVERSIONS[chain], output_checks[chain],
        output_errors[chain], flop_errors[chain]);
      // a stuck output or a short run would pass the comparison without shifting anything
      if (output_errors[chain] != 0 || flop_errors[chain] != 0 || output_checks[chain] < TAIL ||
          output_ones[chain] == 0 || output_ones[chain] == output_checks[chain]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL (%0d chains)", failures);
    end
    $finish;
  end

endmodule
