module tess_intake
  import tess_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_port,

  input  logic                   cin_valid,
  output logic                   cin_ready,
  input  logic [255:0]           cin_data,
  input  logic [15:0]            cin_tag,

  input  logic                   accept_enable,
  input  logic                   buffer_release,

  output logic                   transfer,
  output logic                   record_valid,
  output logic [RECORD_BITS-1:0] record_data
);

  localparam int DEPTH = 256;

  // port registers
  logic         port_valid;
  logic [255:0] port_data;
  logic [15:0]  port_tag;
  logic         port_ready;

  always_ff @(posedge clk) begin
    port_valid <= cin_valid;
    port_data <= cin_data;
    port_tag <= cin_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= cin_ready;
    end
  end

  // transfer seen one edge late
  logic accepted;

  assign accepted = port_valid & port_ready;
  assign transfer = accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    record_data <= {port_tag, port_data};
  end

  // buffer occupancy
  logic [8:0] occupancy;
  logic [8:0] occupancy_next;

  assign occupancy_next = occupancy + 9'(accepted) - 9'(buffer_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  // a transfer on the coming edge is not counted yet while cin_ready is high,
  // so room is kept for it as well as for the one the new cin_ready admits
  logic room;

  assign room = {1'b0, occupancy_next} + 10'(cin_ready) < 10'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      cin_ready <= 1'b0;
    end else begin
      cin_ready <= accept_enable & room;
    end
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
      assert (occupancy <= 9'(DEPTH))
        else $error("tess_intake: occupancy %0d above %0d", occupancy, DEPTH);
      assert (!(buffer_release && occupancy == '0))
        else $error("tess_intake: release of an empty buffer");
    end
  end

endmodule
