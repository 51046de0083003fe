module tess_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        core_in_reset,
  output logic        config_request,
  output logic [28:0] config_data,
  input  logic        config_ack,
  output logic        snapshot_request,
  input  logic        snapshot_ack,
  input  logic [95:0] snapshot_data
);

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_SNAPSHOT = 3'd2;

  localparam logic [3:0] ADDR_TOLERANCE = 4'd0;
  localparam logic [3:0] ADDR_CLAMP = 4'd1;
  localparam logic [3:0] ADDR_ENABLE = 4'd2;
  localparam logic [3:0] ADDR_CURVES = 4'd3;
  localparam logic [3:0] ADDR_VERTICES = 4'd4;
  localparam logic [3:0] ADDR_STALLS = 4'd5;
  localparam logic [3:0] ADDR_STATUS = 4'd6;

  logic rst;

  assign rst = ~rst_n;

  // port registers
  logic        in_valid;
  logic [47:0] in_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= ring_in_data;
  end

  // command decode
  logic [2:0] opcode;
  logic       response;
  logic [3:0] hops;
  logic [3:0] address;
  logic       execute;
  logic       do_write;
  logic       do_snapshot;
  logic       set_write;

  assign opcode = in_word[47:45];
  assign response = in_word[44];
  assign hops = in_word[43:40];
  assign address = in_word[39:36];
  assign execute = in_valid & ~response & (hops == 4'd0);
  assign do_write = execute & (opcode == OP_WRITE);
  assign do_snapshot = execute & (opcode == OP_SNAPSHOT);
  assign set_write = do_write & (address <= ADDR_ENABLE);

  // crossings from the core
  logic core_reset;
  logic config_acked;
  logic snapshot_acked;

  tess_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (core_reset)
  );

  tess_sync #(
    .WIDTH (1)
  ) u_config_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (config_ack),
    .q   (config_acked)
  );

  tess_sync #(
    .WIDTH (1)
  ) u_snapshot_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (snapshot_ack),
    .q   (snapshot_acked)
  );

  // configuration registers
  logic [15:0] tolerance;
  logic [10:0] clamp;
  logic [1:0]  enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      tolerance <= 16'h0040;
      clamp <= 11'h400;
      enable <= 2'b11;
    end else if (do_write) begin
      case (address)
        ADDR_TOLERANCE: tolerance <= in_word[15:0];
        ADDR_CLAMP: clamp <= in_word[10:0];
        ADDR_ENABLE: enable <= in_word[1:0];
        default: ;
      endcase
    end
  end

  // acknowledges after a ring reset
  // an acknowledge raised just before a ring reset can still be high, or on its way, when the
  // reset takes the request down. the core lowers it within four core_clk edges of seeing the
  // fall, and the constraints bound the crossing into the core by one core_clk period and the one
  // out of it by one ring_clk period, so it has fallen at the synchronizer 8.5 ns after the reset
  // edge. samples taken before the third edge after the reset are ignored. the request may rise
  // again on the second edge, since the core then sees it low for two ring cycles.
  logic [2:0] ack_hold;
  logic       ack_ignored;

  assign ack_ignored = ack_hold != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_hold <= 3'd4;
    end else if (ack_ignored) begin
      ack_hold <= ack_hold - 3'd1;
    end
  end

  // configuration transfer
  // busy without request waits for the acknowledge to fall. a reset enters
  // that state, so an acknowledge still in flight is never taken for the
  // next transfer's.
  logic config_busy;
  logic config_pending;
  logic config_start;

  assign config_start = ~config_busy & config_pending & ~core_reset;

  always_ff @(posedge clk) begin
    if (rst | core_reset) begin
      config_request <= 1'b0;
      config_busy <= 1'b1;
    end else if (config_start) begin
      config_request <= 1'b1;
      config_busy <= 1'b1;
    end else if (config_request & config_acked & ~ack_ignored) begin
      config_request <= 1'b0;
    end else if (~config_request & (~config_acked | ack_ignored)) begin
      config_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | core_reset) begin
      config_pending <= 1'b1;
    end else if (set_write) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_start) begin
      config_data <= {enable, clamp, tolerance};
    end
  end

  // counter snapshot
  logic        snapshot_busy;
  logic        snapshot_start;
  logic        snapshot_done;
  logic        snapshot_valid;
  logic [31:0] curves;
  logic [31:0] vertices;
  logic [31:0] stalls;

  assign snapshot_start = do_snapshot & ~snapshot_busy & ~core_reset;
  assign snapshot_done = snapshot_request & snapshot_acked & ~ack_ignored;

  always_ff @(posedge clk) begin
    if (rst | core_reset) begin
      snapshot_request <= 1'b0;
      snapshot_busy <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
      snapshot_busy <= 1'b1;
    end else if (snapshot_done) begin
      snapshot_request <= 1'b0;
    end else if (~snapshot_request & ~snapshot_acked) begin
      snapshot_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | core_reset) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_done) begin
      snapshot_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      curves <= '0;
      vertices <= '0;
      stalls <= '0;
    end else if (snapshot_done & ~core_reset) begin
      curves <= snapshot_data[31:0];
      vertices <= snapshot_data[63:32];
      stalls <= snapshot_data[95:64];
    end
  end

  // read and response
  // the core reset masks the status at once, a cycle before the registers clear
  logic        read_valid;
  logic        read_busy;
  logic [31:0] read_value;
  logic [47:0] out_word;

  assign read_valid = snapshot_valid & ~core_reset;
  assign read_busy = config_busy | config_pending | core_reset;

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_TOLERANCE: read_value[15:0] = tolerance;
      ADDR_CLAMP: read_value[10:0] = clamp;
      ADDR_ENABLE: read_value[1:0] = enable;
      ADDR_CURVES: read_value = curves;
      ADDR_VERTICES: read_value = vertices;
      ADDR_STALLS: read_value = stalls;
      ADDR_STATUS: read_value[2:0] = {core_reset, read_busy, read_valid};
      default: ;
    endcase
  end

  always_comb begin
    out_word = in_word;
    if (!response && hops != 4'd0) begin
      out_word[43:40] = hops - 4'd1;
    end else if (!response) begin
      out_word[44] = 1'b1;
      out_word[35:33] = 3'b000;
      if (opcode == OP_READ) begin
        out_word[32:0] = {read_valid, read_value};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_word;
  end

endmodule
