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
  output logic [RECORD_BITS-1:0] out_record,

  output logic                   coefficient_valid,
  output logic [RECORD_BITS-1:0] coefficient_record
);

  localparam int DEPTH = 256;
  localparam int MACROS = 5;
  localparam int WORD_BITS = 64 * MACROS;

  // the coefficient unit takes the record three cycles after the count; the second read follows
  // the first by an odd number of cycles, so that the two reads of a cycle use different banks,
  // and an even distance is made odd by one register stage after the second read
  localparam int COEFFICIENT_LEAD = 3;
  localparam int SECOND_EXTRA = ((SEGMENT_LATENCY + COEFFICIENT_LEAD) % 2 == 0) ? 1 : 0;
  localparam int SECOND_DELAY = SEGMENT_LATENCY + COEFFICIENT_LEAD - SECOND_EXTRA;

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
  logic [7:0] read_index;
  logic       phase;
  logic       issue;
  logic       stored_next_any;
  logic       credit_next_any;
  logic       parity_next;

  // the read of the next cycle is decided now from the counts it will see, and only on a cycle
  // whose parity matches the index, which leaves the other bank to the second read
  assign stored_next_any = write_valid | (stored[8:1] != '0) | (stored[0] & ~issue);
  assign credit_next_any = (queue_release != '0) | (credit[8:1] != '0) | (credit[0] & ~issue);
  assign parity_next = (read_index[0] ^ issue) != phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      credit <= 9'(DEPTH);
      read_index <= '0;
      phase <= 1'b0;
      issue <= 1'b0;
    end else begin
      stored <= stored + 9'(write_valid) - 9'(issue);
      credit <= credit + 9'(queue_release) - 9'(issue);
      read_index <= read_index + 8'(issue);
      phase <= ~phase;
      issue <= stored_next_any & credit_next_any & parity_next;
    end
  end

  // second read of each entry, and its release to the intake
  logic [SECOND_DELAY-1:0] issue_delay;
  logic                    second_issue;
  logic [7:0]              second_index;

  assign second_issue = issue_delay[SECOND_DELAY-1];
  assign release_entry = second_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_delay <= '0;
      second_index <= '0;
    end else begin
      issue_delay <= {issue_delay[SECOND_DELAY-2:0], issue};
      second_index <= second_index + 8'(second_issue);
    end
  end

  // read commands
  logic [1:0]      first_hit;
  logic [1:0]      second_hit;
  logic [1:0]      bank_read_enable;
  logic [1:0][6:0] bank_read_address;
  logic            first_valid;
  logic            first_bank;
  logic            second_valid;
  logic            second_bank;

  assign first_hit = {issue & read_index[0], issue & ~read_index[0]};
  assign second_hit = {second_issue & second_index[0], second_issue & ~second_index[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_enable <= '0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      bank_read_enable <= first_hit | second_hit;
      first_valid <= issue;
      second_valid <= second_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_address[bank] <= first_hit[bank] ? read_index[7:1] : second_index[7:1];
    end
    first_bank <= read_index[0];
    second_bank <= second_index[0];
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
        .read_address  (bank_read_address[bank]),
        .read_data     (bank_read_word[bank][64*column +: 64])
      );
    end
  end

  // first read data, to the segment counter
  logic fetch_valid;
  logic fetch_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fetch_valid <= first_valid;
      out_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= first_bank;
    out_record <= bank_read_word[fetch_bank][RECORD_BITS-1:0];
  end

  // second read data, to the coefficient unit: points, w, kind and tag only
  localparam int STAGES = SECOND_EXTRA + 1;

  logic                   second_fetch_valid;
  logic                   second_fetch_bank;
  logic [STAGES-1:0]      record_valid;
  logic [224:0]           record_fields [STAGES];
  logic [RECORD_BITS-1:0] second_word;

  assign second_word = bank_read_word[second_fetch_bank][RECORD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      second_fetch_valid <= 1'b0;
      record_valid <= '0;
    end else begin
      second_fetch_valid <= second_valid;
      record_valid[0] <= second_fetch_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        record_valid[stage] <= record_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    second_fetch_bank <= second_bank;
    record_fields[0] <= {second_word[REC_TAG_LSB +: 16], second_word[REC_KIND:0]};
    for (int stage = 1; stage < STAGES; stage++) begin
      record_fields[stage] <= record_fields[stage-1];
    end
  end

  assign coefficient_valid = record_valid[STAGES-1];
  assign coefficient_record = {record_fields[STAGES-1][224:209], (REC_TAG_LSB - REC_KIND - 1)'(0),
                               record_fields[STAGES-1][208:0]};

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
      assert (!(write_valid && stored == 9'(DEPTH)))
        else $error("tess_curve_buffer: write into a full buffer");
      assert (credit <= 9'(DEPTH))
        else $error("tess_curve_buffer: credit %0d above %0d", credit, DEPTH);
      assert ((first_hit & second_hit) == '0)
        else $error("tess_curve_buffer: both reads of a cycle in bank %0d", read_index[0]);
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(bank_read_enable[bank] && bank_write_enable[bank]
                  && bank_read_address[bank] == bank_write_address))
          else $error("tess_curve_buffer: read and write of bank %0d address %0d", bank, bank_write_address);
      end
    end
  end

endmodule
