module tb_drain;
  import tess_pkg::*;

  parameter int LANES = 3;

  localparam int LANE_DELAY = 6;
  localparam int CREDITS = 512;
  // lane output to the port: bank write, read, bank output, output register
  localparam int LATENCY_LIMIT = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_port = 1'b1;

  always #1 clk = ~clk;

  logic                              gate_force;
  logic [LANES-1:0]                  write_valid;
  logic [LANES-1:0][VERTEX_BITS-1:0] write_vertex;
  logic [LANES-1:0][9:0]             lane_written;
  logic [LANES-1:0][3:0]             read_enable;
  logic [LANES-1:0][3:0][6:0]        read_address;
  logic [LANES-1:0][3:0][63:0]       read_data;
  logic [LANES-1:0][2:0]             credit_return;
  logic                              vout_valid;
  logic                              vout_ready;
  logic [255:0]                      vout_data;
  logic [3:0]                        vout_mask;
  logic [2:0]                        vertices_sent;
  logic                              east_stall;
  logic                              gating;

  assign gate_force = rst | ~gating;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tess_vertex_buffer u_vertex_buffer (
      .clk          (clk),
      .rst          (rst),
      .gate_force   (gate_force),
      .scan_en      (1'b0),
      .write_valid  (write_valid[l]),
      .write_vertex (write_vertex[l]),
      .written      (lane_written[l]),
      .read_enable  (read_enable[l]),
      .read_address (read_address[l]),
      .read_data    (read_data[l])
    );
  end

  tess_drain #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .lane_written  (lane_written),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .credit_return (credit_return),
    .vout_valid    (vout_valid),
    .vout_ready    (vout_ready),
    .vout_data     (vout_data),
    .vout_mask     (vout_mask),
    .vertices_sent (vertices_sent),
    .east_stall    (east_stall)
  );

  // settings
  string ready_mode;
  string write_mode;
  int    seed;
  int    total;
  int    errors;
  int    cycle;

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] vertex_of(int s);
    int unsigned low;
    int unsigned high;
    low = 32'(s) * 32'h9e3779b9 + 32'h1234567;
    low = (low ^ (low >> 15)) * 32'h2c1b3c6d;
    high = (low ^ (low >> 12)) * 32'h297a2d39;
    return {high ^ 32'(s), low};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("ready=%s", ready_mode)) ready_mode = "random";
    if (!$value$plusargs("write=%s", write_mode)) write_mode = "full";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vertices=%d", total)) total = 20000;
    if (!$value$plusargs("gating=%d", gating)) gating = 1'b1;
    random_state = 32'(seed) * 32'h85ebca6b + 32'd7;
  end

  // scheduler and lanes: vertex s goes to lane s mod LANES, while that lane has a credit
  int issue_next;
  int credit [LANES];
  int backlog;
  int write_cycle [];
  logic [LANE_DELAY-1:0][LANES-1:0] pipe_valid;
  int pipe_vertex [LANE_DELAY][LANES];

  initial begin
    write_cycle = new[total];
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      issue_next = 0;
      for (int l = 0; l < LANES; l++) begin
        credit[l] = CREDITS;
      end
      pipe_valid <= '0;
      write_valid <= '0;
    end else begin
      int run;
      logic [LANES-1:0] issue_valid;
      int issue_vertex [LANES];
      for (int l = 0; l < LANES; l++) begin
        credit[l] += int'(credit_return[l]);
        if (credit[l] > CREDITS) fail($sformatf("lane %0d credit %0d above %0d", l, credit[l], CREDITS));
        if (CREDITS - credit[l] > backlog) backlog = CREDITS - credit[l];
      end
      run = (write_mode == "full") ? LANES : int'(next_random() % (LANES + 1));
      issue_valid = '0;
      for (int i = 0; i < run && issue_next < total; i++) begin
        int lane;
        lane = issue_next % LANES;
        if (credit[lane] == 0) break;
        credit[lane]--;
        issue_valid[lane] = 1'b1;
        issue_vertex[lane] = issue_next;
        issue_next++;
      end
      pipe_valid[0] <= issue_valid;
      for (int l = 0; l < LANES; l++) begin
        pipe_vertex[0][l] <= issue_vertex[l];
      end
      for (int d = 1; d < LANE_DELAY; d++) begin
        pipe_valid[d] <= pipe_valid[d - 1];
        for (int l = 0; l < LANES; l++) begin
          pipe_vertex[d][l] <= pipe_vertex[d - 1][l];
        end
      end
      write_valid <= pipe_valid[LANE_DELAY - 1];
      for (int l = 0; l < LANES; l++) begin
        write_vertex[l] <= vertex_of(pipe_vertex[LANE_DELAY - 1][l]);
        if (pipe_valid[LANE_DELAY - 1][l]) begin
          write_cycle[pipe_vertex[LANE_DELAY - 1][l]] = cycle + 1;
        end
      end
    end
  end

  // east port
  int   received;
  int   worst_latency;
  int   beats;
  logic held_valid;
  logic [255:0] held_data;
  logic [3:0] held_mask;
  int   taken_last;
  logic stall_last;
  int   stall_phase;

  always @(posedge clk) begin
    if (rst) begin
      received = 0;
      held_valid = 1'b0;
      taken_last = 0;
      stall_last = 1'b0;
      stall_phase = 0;
    end else begin
      int taken;
      if (int'(vertices_sent) != taken_last) fail($sformatf("vertices_sent %0d, expected %0d", vertices_sent, taken_last));
      if (east_stall != stall_last) fail($sformatf("east_stall %0d, expected %0d", east_stall, stall_last));
      taken = 0;
      if (vout_valid) begin
        if (!(vout_mask inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) fail($sformatf("mask %b", vout_mask));
        if (held_valid && (vout_data !== held_data || vout_mask !== held_mask)) fail("beat changed while stalled");
        if (vout_ready) begin
          beats++;
          for (int q = 0; q < 4; q++) begin
            if (vout_mask[q]) begin
              if (received >= total) begin
                fail("vertex beyond the last one written");
              end else begin
                if (vout_data[64*q +: 64] !== vertex_of(received)) begin
                  fail($sformatf("slot %0d holds %h, expected vertex %0d %h", q, vout_data[64*q +: 64], received, vertex_of(received)));
                end
                if (ready_mode == "high" && cycle - write_cycle[received] > worst_latency) begin
                  worst_latency = cycle - write_cycle[received];
                end
              end
              received++;
              taken++;
            end
          end
        end
      end
      held_valid = vout_valid & ~vout_ready;
      held_data = vout_data;
      held_mask = vout_mask;
      taken_last = taken;
      stall_last = vout_valid & ~vout_ready;
    end

    // ready for the next edge
    case (ready_mode)
      "high": vout_ready <= 1'b1;
      "bursty": begin
        if (stall_phase > 0) begin
          stall_phase--;
          vout_ready <= 1'b0;
        end else begin
          vout_ready <= next_random() % 4 != 0;
          if (next_random() % 300 == 0) begin
            stall_phase = 300 + int'(next_random() % 900);
          end
        end
      end
      default: vout_ready <= next_random() % 2 == 0;
    endcase
  end

  // vout_valid low after every edge that samples rst_port high
  logic rst_port_sampled = 1'b0;

  always @(posedge clk) begin
    if (rst_port_sampled && vout_valid) begin
      fail("vout_valid high after an edge in reset");
    end
    rst_port_sampled <= rst_port;
  end

  // run, reset in mid-traffic, run again
  initial begin
    int limit;
    errors = 0;
    worst_latency = 0;
    beats = 0;
    backlog = 0;
    for (int pass = 0; pass < 2; pass++) begin
      repeat (3) @(posedge clk);
      rst_port <= 1'b0;
      @(posedge clk);
      rst <= 1'b0;
      limit = cycle + total * 8 + 20000;
      if (pass == 0) begin
        while (received < total / 3 && cycle < limit) @(posedge clk);
        rst_port <= 1'b1;
        @(posedge clk);
        rst <= 1'b1;
        @(posedge clk);
      end else begin
        while (received < total && cycle < limit) @(posedge clk);
        repeat (20) @(posedge clk);
      end
    end
    if (received != total) fail($sformatf("%0d of %0d vertices received", received, total));
    for (int l = 0; l < LANES; l++) begin
      if (credit[l] != CREDITS) fail($sformatf("lane %0d ends with %0d credits", l, credit[l]));
    end
    if (ready_mode == "high" && worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles from lane output to port, limit %0d", worst_latency, LATENCY_LIMIT));
    end
    // at full rate a lane holds at most its pipeline and the drain's few cycles of vertices
    if (ready_mode == "high" && backlog > LANE_DELAY + LATENCY_LIMIT + 4) begin
      fail($sformatf("a lane held %0d vertices with the port ready", backlog));
    end
    $display("drain LANES=%0d ready=%s write=%s gating=%0d seed=%0d: %0d vertices in %0d beats, largest lane backlog %0d, %s",
             LANES, ready_mode, write_mode, gating, seed, total, beats, backlog,
             (ready_mode == "high") ? $sformatf("worst latency %0d cycles from lane output to port", worst_latency) : "latency not measured");
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
