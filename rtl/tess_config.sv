module tess_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        config_request,
  input  logic [28:0] config_data,
  output logic        config_ack,
  input  logic        snapshot_request,
  output logic        snapshot_ack,
  output logic [95:0] snapshot_data,
  input  logic        curve_accepted,
  input  logic [2:0]  vertices_sent,
  input  logic        east_stall,
  output logic        cfg_valid,
  output logic        cfg_tol_zero,
  output logic [23:0] cfg_itol,
  output logic [10:0] cfg_clamp,
  output logic        cfg_intake_enable,
  output logic        cfg_gate_enable
);

  localparam logic [3:0] LAST_STEP = 4'd9;

  // crossings from the ring
  // a request only counts when it is seen rising, and the last value seen is
  // set high in reset, so a request left over from before a core reset is
  // never taken as a new one
  logic config_requested;
  logic config_seen;
  logic config_rise;
  logic snapshot_requested;
  logic snapshot_seen;
  logic snapshot_rise;

  tess_sync #(
    .WIDTH (1)
  ) u_config_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (config_request),
    .q   (config_requested)
  );

  tess_sync #(
    .WIDTH (1)
  ) u_snapshot_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (snapshot_request),
    .q   (snapshot_requested)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      config_seen <= 1'b1;
      snapshot_seen <= 1'b1;
    end else begin
      config_seen <= config_requested;
      snapshot_seen <= snapshot_requested;
    end
  end

  assign config_rise = config_requested & ~config_seen;
  assign snapshot_rise = snapshot_requested & ~snapshot_seen;

  // handshake
  // a request that falls before the set is applied was abandoned by the
  // ring side, so the derivation stops without an acknowledge
  logic       deriving;
  logic [3:0] step;
  logic       apply;

  assign apply = deriving & config_requested & ~rst & (step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      deriving <= 1'b0;
      config_ack <= 1'b0;
    end else if (!config_requested) begin
      deriving <= 1'b0;
      config_ack <= 1'b0;
    end else if (config_rise) begin
      deriving <= 1'b1;
    end else if (apply) begin
      deriving <= 1'b0;
      config_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (config_rise) begin
      step <= '0;
    end else if (deriving) begin
      step <= step + 4'd1;
    end
  end

  // captured set
  logic [15:0] tolerance;
  logic [10:0] clamp;
  logic [1:0]  enable;

  always_ff @(posedge clk) begin
    if (config_rise) begin
      tolerance <= config_data[15:0];
      clamp <= config_data[26:16];
      enable <= config_data[28:27];
    end
  end

  // normalize the tolerance
  logic [3:0]  leading;
  logic [3:0]  shift;
  logic [15:0] divisor;

  always_comb begin
    leading = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (tolerance[i]) begin
        leading = 4'(15 - i);
      end
    end
  end

  // reciprocal, two quotient bits a cycle
  // the remainder starts at 2^15 so that the quotient is floor(2^31 / divisor)
  logic [15:0] remainder;
  logic [15:0] quotient;
  logic [15:0] partial;
  logic [15:0] remainder_next;
  logic [1:0]  quotient_bits;

  always_comb begin
    partial = remainder;
    for (int i = 1; i >= 0; i--) begin
      if ({partial, 1'b0} >= {1'b0, divisor}) begin
        partial = 16'({partial, 1'b0} - {1'b0, divisor});
        quotient_bits[i] = 1'b1;
      end else begin
        partial = {partial[14:0], 1'b0};
        quotient_bits[i] = 1'b0;
      end
    end
    remainder_next = partial;
  end

  always_ff @(posedge clk) begin
    if (deriving && step == 4'd0) begin
      shift <= leading;
      divisor <= tolerance << leading;
      remainder <= 16'h8000;
      quotient <= '0;
    end else if (deriving) begin
      remainder <= remainder_next;
      quotient <= {quotient[13:0], quotient_bits};
    end
  end

  // round up and apply
  // a power of two gives 2^16 as the quotient, which is 2^15 one exponent up
  logic        tol_zero;
  logic        power_of_two;
  logic [15:0] mantissa;
  logic [7:0]  exponent;
  logic [10:0] clamp_limit;

  assign tol_zero = tolerance == 16'd0;
  assign power_of_two = divisor == 16'h8000;
  assign mantissa = power_of_two ? 16'h8000 : quotient + 16'(remainder != 16'd0);
  assign exponent = {4'd0, shift} - (power_of_two ? 8'd30 : 8'd31);
  assign clamp_limit = (clamp == 11'd0 || clamp > 11'd1024) ? 11'd1024 : clamp;

  always_ff @(posedge clk) begin
    if (apply) begin
      cfg_tol_zero <= tol_zero;
      cfg_itol <= tol_zero ? 24'd0 : {exponent, mantissa};
      cfg_clamp <= clamp_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_intake_enable <= 1'b0;
      cfg_gate_enable <= 1'b0;
    end else if (apply) begin
      cfg_valid <= 1'b1;
      cfg_intake_enable <= enable[0];
      cfg_gate_enable <= enable[1];
    end
  end

  // counters
  logic [31:0] curves;
  logic [31:0] vertices;
  logic [31:0] stalls;

  always_ff @(posedge clk) begin
    if (rst) begin
      curves <= '0;
      vertices <= '0;
      stalls <= '0;
    end else begin
      curves <= curves + 32'(curve_accepted);
      vertices <= vertices + 32'(vertices_sent);
      stalls <= stalls + 32'(east_stall);
    end
  end

  // snapshot
  // the copy has no reset, so it stays stable under an acknowledge that the
  // ring side may still see after a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_rise) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_requested) begin
      snapshot_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_rise & ~rst) begin
      snapshot_data <= {stalls, vertices, curves};
    end
  end

endmodule
