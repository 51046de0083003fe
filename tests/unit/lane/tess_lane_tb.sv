module tess_lane_tb;

  parameter int LANES = 1;
  parameter int RECORDS = 2;

  int latency;

  logic                      clk;
  logic                      rst;
  logic                      gate_force;
  logic                      in_valid;
  logic [10:0]               in_k;
  logic [1:0]                in_select;
  logic [RECORDS-1:0][319:0] in_records;
  logic                      out_valid;
  logic [63:0]               out_vertex;

  logic [1:0] scan_out;

  tess_lane #(
    .LANES   (LANES),
    .RECORDS (RECORDS)
  ) u_lane (
    .clk        (clk),
    .rst        (rst),
    .gate_force (gate_force),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_k       (in_k),
    .in_select  (in_select),
    .in_records (in_records),
    .out_valid  (out_valid),
    .out_vertex (out_vertex),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // the scan outputs are tied low in the RTL; the chains are stitched in layout
  scan_tied : assert property (@(posedge clk) scan_out == 2'b00);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vectors from the reference model, the slots of one lane in order: a curve starts at k < LANES
  logic [319:0] entries [$];
  logic [10:0]  ks [$];
  logic [63:0]  vertices [$];

  task automatic load(input string path);
    int file;
    logic [319:0] entry;
    logic [10:0]  k;
    logic [63:0]  vertex;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h", entry, k, vertex) == 3) begin
      entries.push_back(entry);
      ks.push_back(k);
      vertices.push_back(vertex);
    end
    $fclose(file);
  endtask

  // scoreboard
  typedef struct {
    longint      due;
    int          index;
    logic [63:0] vertex;
  } expected_t;

  expected_t expected [$];
  longint    cycle;
  int        checked;
  int        errors;
  longint    gated_edges;
  longint    gated_edges_seen;
  int        quiet;
  logic      driven;

  always @(posedge u_lane.clk_gated) begin
    gated_edges++;
  end

  // the records register's clock runs only for a slot offered before the edge, or with the gate
  // forced one cycle earlier, since the lane registers gate_force
  longint records_edges;
  longint records_edges_seen;
  logic   records_allowed;
  logic   force_before;

  always @(posedge u_lane.clk_records) begin
    records_edges++;
  end

  always @(posedge clk) begin
    records_allowed = in_valid || force_before;
    force_before = gate_force;
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // checks at the falling edge, after the outputs of the rising edge settle
  always @(negedge clk) begin
    if (out_valid) begin
      if (expected.size() == 0) begin
        error($sformatf("unexpected vertex %h", out_vertex));
      end else begin
        expected_t head;
        head = expected.pop_front();
        if (head.due != cycle) begin
          error($sformatf("vector %0d left at cycle %0d, due at %0d", head.index, cycle, head.due));
        end
        if (out_vertex !== head.vertex) begin
          error($sformatf("vector %0d: k %h entry %h gave %h, model %h", head.index, ks[head.index],
                          entries[head.index], out_vertex, head.vertex));
        end
        checked++;
      end
    end else if (expected.size() > 0 && expected[0].due <= cycle) begin
      error($sformatf("vector %0d missing at cycle %0d", expected[0].index, expected[0].due));
      void'(expected.pop_front());
    end

    // with nothing in flight for two cycles the gate must be closed
    if (!gate_force && quiet >= 2 && !driven && gated_edges != gated_edges_seen) begin
      error("gated clock ran while the lane was idle");
    end
    gated_edges_seen = gated_edges;
    if (records_edges != records_edges_seen && !records_allowed) begin
      error("records clock ran without a slot or a forced gate");
    end
    records_edges_seen = records_edges;
    quiet = (expected.size() == 0 && !driven && !rst) ? quiet + 1 : 0;
  end

  always @(posedge clk) begin
    cycle++;
  end

  // inputs change just after the rising edge, as from registers, so that the gate checks on the
  // falling edge see what the clock gate latches
  task automatic idle();
    in_valid = 1'b0;
    in_k = 11'($urandom);
    in_select = 2'($urandom);
    for (int slot = 0; slot < RECORDS; slot++) begin
      in_records[slot] = {10{$urandom}};
    end
    driven = 1'b0;
    @(posedge clk);
    #1;
  endtask

  task automatic drive(input int index);
    int select;
    select = $urandom_range(0, RECORDS - 1);
    for (int slot = 0; slot < RECORDS; slot++) begin
      in_records[slot] = (slot == select) ? entries[index] : {10{$urandom}};
    end
    in_valid = 1'b1;
    in_k = ks[index];
    in_select = 2'(select);
    driven = 1'b1;
    expected.push_back('{due: cycle + longint'(latency), index: index, vertex: vertices[index]});
    @(posedge clk);
    #1;
  endtask

  initial begin
    string path;
    int    gap;
    int    reset_at;
    int    force_gate;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("force_gate=%d", force_gate)) begin
      force_gate = 0;
    end
    load(path);
    if (entries.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    latency = u_lane.DEPTH;
    cycle = 0;
    checked = 0;
    errors = 0;
    quiet = 0;
    records_edges = 0;
    records_edges_seen = 0;
    force_before = 1'b1;
    rst = 1'b1;
    gate_force = 1'b1;
    in_valid = 1'b0;
    driven = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    gate_force = force_gate != 0;
    idle();

    for (int index = 0; index < entries.size(); index++) begin
      // reset with vectors in flight: they are lost, nothing leaves afterwards, and the slots
      // start again with the next curve. The lane registers its reset, so a vertex due on the
      // edge after the port's reset rises still leaves
      if (index == reset_at) begin
        rst = 1'b1;
        gate_force = 1'b1;
        idle();
        idle();
        expected.delete();
        rst = 1'b0;
        gate_force = force_gate != 0;
        while (index < entries.size() && ks[index] >= 11'(LANES)) begin
          index++;
        end
        if (index == entries.size()) begin
          break;
        end
      end
      drive(index);

      // gaps of every length, some long enough for the gate to close
      if (gap > 0 && $urandom_range(0, 99) < gap) begin
        repeat ($urandom_range(1, ($urandom_range(0, 3) == 0) ? 2 * latency : 3)) idle();
      end
    end
    repeat (latency + 3) idle();

    if (expected.size() != 0) begin
      error($sformatf("%0d vertices never left", expected.size()));
    end
    if (errors != 0) begin
      $display("FAIL lane: %0d errors in %0d vertices checked", errors, checked);
      $fatal(1, "lane test failed");
    end
    $display("PASS lane: %0d vertices checked, %0d cycles, gap %0d%%", checked, cycle, gap);
    $finish;
  end

endmodule
