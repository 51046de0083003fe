module tess #(
  parameter int LANES = tess_pkg::DEFAULT_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         cin_valid,
  output logic         cin_ready,
  input  logic [255:0] cin_data,
  input  logic [15:0]  cin_tag,

  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [255:0] vout_data,
  output logic [3:0]   vout_mask,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import tess_pkg::*;

  localparam int RECORDS = records_for(LANES);

  // core reset
  logic rst_port;
  logic rst;

  tess_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_port)
  );

  always_ff @(posedge core_clk) begin
    rst <= rst_port;
  end

  // configuration and counters
  logic                   config_request;
  logic [28:0]            config_data;
  logic                   config_ack;
  logic                   snapshot_request;
  logic                   snapshot_ack;
  logic [95:0]            snapshot_data;
  logic                   cfg_valid;
  logic                   cfg_tol_zero;
  logic [23:0]            cfg_itol;
  logic [COUNT_BITS-1:0]  cfg_clamp;
  logic                   cfg_intake_enable;
  logic                   cfg_gate_enable;
  logic                   gate_force;
  logic                   curve_accepted;
  logic [2:0]             vertices_sent;
  logic                   east_stall;

  tess_config u_config (
    .clk               (core_clk),
    .rst               (rst),
    .config_request    (config_request),
    .config_data       (config_data),
    .config_ack        (config_ack),
    .snapshot_request  (snapshot_request),
    .snapshot_ack      (snapshot_ack),
    .snapshot_data     (snapshot_data),
    .curve_accepted    (curve_accepted),
    .vertices_sent     (vertices_sent),
    .east_stall        (east_stall),
    .cfg_valid         (cfg_valid),
    .cfg_tol_zero      (cfg_tol_zero),
    .cfg_itol          (cfg_itol),
    .cfg_clamp         (cfg_clamp),
    .cfg_intake_enable (cfg_intake_enable),
    .cfg_gate_enable   (cfg_gate_enable)
  );

  tess_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_in_reset    (rst_port),
    .config_request   (config_request),
    .config_data      (config_data),
    .config_ack       (config_ack),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data)
  );

  // gates stay open in reset and while gating is disabled
  assign gate_force = rst | ~cfg_gate_enable;

  // the gates follow ENABLE bit 1 of the set that the core acknowledges. The ring side holds
  // config_data until it has seen the acknowledge fall, so it is stable while the core raises it.
  // The check waits for the core's first reset: from a random start state it holds nothing before
  gate_setting : assert property (@(posedge core_clk) disable iff (!core_rst_n || rst) config_ack |-> gate_force == ~config_data[28]);

  // intake and curve buffer
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record_data;
  logic                   buffer_release;
  logic [1:0]             queue_pop;
  logic                   curve_valid;
  logic [RECORD_BITS-1:0] curve_record;
  logic                   coefficient_valid;
  logic [RECORD_BITS-1:0] coefficient_record;

  tess_intake u_intake (
    .clk            (core_clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .cin_valid      (cin_valid),
    .cin_ready      (cin_ready),
    .cin_data       (cin_data),
    .cin_tag        (cin_tag),
    .accept_enable  (cfg_valid & cfg_intake_enable),
    .buffer_release (buffer_release),
    .transfer       (curve_accepted),
    .record_valid   (record_valid),
    .record_data    (record_data)
  );

  tess_curve_buffer u_curve_buffer (
    .clk                (core_clk),
    .rst                (rst),
    .write_valid        (record_valid),
    .write_data         (record_data),
    .queue_release      (queue_pop),
    .release_entry      (buffer_release),
    .out_valid          (curve_valid),
    .out_record         (curve_record),
    .coefficient_valid  (coefficient_valid),
    .coefficient_record (coefficient_record)
  );

  // count and coefficients
  logic                   count_valid;
  logic [COUNT_BITS-1:0]  count;
  logic                   entry_valid;
  logic [ENTRY_BITS-1:0]  entry;

  tess_segment_counter u_segment_counter (
    .clk          (core_clk),
    .rst          (rst),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .in_valid     (curve_valid),
    .in_record    (curve_record),
    .cfg_tol_zero (cfg_tol_zero),
    .cfg_itol     (cfg_itol),
    .cfg_clamp    (cfg_clamp),
    .out_valid    (count_valid),
    .out_count    (count)
  );

  tess_coefficient_unit u_coefficient_unit (
    .clk         (core_clk),
    .rst         (rst),
    .gate_force  (gate_force),
    .scan_en     (scan_en),
    .in_valid    (coefficient_valid),
    .in_record   (coefficient_record),
    .count_valid (count_valid),
    .count       (count),
    .out_valid   (entry_valid),
    .out_entry   (entry)
  );

  // coefficient queue and scheduler
  logic [8:0]            queue_available;
  logic [1:0]            queue_read_valid;
  logic [ENTRY_BITS-1:0] queue_read_entry0;
  logic [ENTRY_BITS-1:0] queue_read_entry1;

  tess_coefficient_queue u_coefficient_queue (
    .clk          (core_clk),
    .rst          (rst),
    .write_valid  (entry_valid),
    .write_entry  (entry),
    .pop          (queue_pop),
    .available    (queue_available),
    .read_valid   (queue_read_valid),
    .read_entry0  (queue_read_entry0),
    .read_entry1  (queue_read_entry1)
  );

  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0][COUNT_BITS-1:0] lane_k;
  logic [LANES-1:0][1:0]            lane_select;
  logic [RECORDS-1:0][ENTRY_BITS-1:0] broadcast;
  logic [LANES-1:0][2:0]            credit_return;

  tess_scheduler #(
    .LANES   (LANES),
    .RECORDS (RECORDS)
  ) u_scheduler (
    .clk               (core_clk),
    .rst               (rst),
    .queue_available   (queue_available),
    .queue_pop         (queue_pop),
    .queue_read_valid  (queue_read_valid),
    .queue_read_entry0 (queue_read_entry0),
    .queue_read_entry1 (queue_read_entry1),
    .credit_return     (credit_return),
    .lane_valid        (lane_valid),
    .lane_k            (lane_k),
    .lane_select       (lane_select),
    .broadcast         (broadcast)
  );

  // lanes and vertex buffers
  logic [LANES-1:0]                  vertex_valid;
  logic [LANES-1:0][VERTEX_BITS-1:0] vertex;
  logic [LANES-1:0][9:0]             lane_written;
  logic [LANES-1:0][3:0]             read_enable;
  logic [LANES-1:0][3:0][6:0]        read_address;
  logic [LANES-1:0][3:0][63:0]       read_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // the lane is the hardened block, which carries no parameter override: its lane count is the
    // package's, as the top's is. Core chains 2 l and 2 l + 1 enter the block's two chains first, as
    // layout stitches them, and the lane's scan outputs are joined to the rest of those chains in layout
    tess_lane u_lane (
      .clk        (core_clk),
      .rst        (rst),
      .gate_force (gate_force),
      .scan_en    (scan_en),
      .in_valid   (lane_valid[l]),
      .in_k       (lane_k[l]),
      .in_select  (lane_select[l]),
      .in_records (broadcast),
      .out_valid  (vertex_valid[l]),
      .out_vertex (vertex[l]),
      .scan_in    (scan_in[2*l +: 2]),
      .scan_out   ()
    );

    tess_vertex_buffer u_vertex_buffer (
      .clk          (core_clk),
      .rst          (rst),
      .gate_force   (gate_force),
      .scan_en      (scan_en),
      .write_valid  (vertex_valid[l]),
      .write_vertex (vertex[l]),
      .written      (lane_written[l]),
      .read_enable  (read_enable[l]),
      .read_address (read_address[l]),
      .read_data    (read_data[l])
    );
  end

  // east port
  tess_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk           (core_clk),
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

  // chains are stitched in layout, which also joins each lane's scan outputs to the top's flops
  assign scan_out = '0;

endmodule
