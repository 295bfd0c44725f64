// Reply bus output. rpl_clk is core_clk divided by 3, and a byte leaves on
// each edge where rpl_clk falls. A record is copied from the queue head as it
// starts, which is also the only point where downlink_ready is looked at.
// The stage resets synchronously from a sampled request, so that it enters
// reset on the core_clk edge just after rpl_clk falls.
module msd_reply_out
  import msd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // queue head
  input  logic         head_valid,
  input  logic [159:0] head_data,
  output logic         head_pop,

  // reply bus
  input  logic         downlink_ready,
  output logic [7:0]   rpl_data,
  output logic         rpl_valid,
  output logic         rpl_clk,
  output logic         record_sent
);

  localparam logic [1:0] PHASE_HIGH = 2'd0;
  localparam logic [1:0] PHASE_BEFORE_RISE = 2'd2;
  localparam logic [4:0] LAST_BYTE = 5'(RECORD_BYTES - 1);

  logic run_request;
  logic running;
  logic [1:0] phase;
  logic [4:0] bytes_left;
  logic [151:0] record_rest;
  logic in_record;
  logic start;

  // The reset is sampled, never applied directly, so that a reset in
  // mid-record can neither shorten an rpl_clk pulse nor move data while
  // rpl_clk is high. This synchronizer has no reset of its own.
  msd_sync #(
    .WIDTH (1)
  ) u_reset_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (run_request)
  );

  // Divider, waiting in reset just before a rising edge
  always_ff @(posedge clk) begin
    if (!run_request) begin
      phase <= PHASE_BEFORE_RISE;
    end else if (phase == PHASE_BEFORE_RISE) begin
      phase <= PHASE_HIGH;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    rpl_clk <= run_request && phase == PHASE_BEFORE_RISE;
  end

  // The request stops rpl_clk from rising at once, and the data registers
  // follow one edge later, which is after rpl_clk has fallen.
  always_ff @(posedge clk) begin
    running <= run_request;
  end

  // Record sequencing
  assign in_record = rpl_valid && bytes_left != 5'd0;
  assign start = running && run_request && rpl_clk && !in_record && head_valid && downlink_ready;
  assign head_pop = start;

  always_ff @(posedge clk) begin
    if (!running) begin
      rpl_data <= '0;
      rpl_valid <= 1'b0;
      bytes_left <= '0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= start;
      if (rpl_clk) begin
        if (in_record) begin
          rpl_data <= record_rest[151:144];
          bytes_left <= bytes_left - 5'd1;
        end else if (start) begin
          rpl_data <= head_data[159:152];
          bytes_left <= LAST_BYTE;
          rpl_valid <= 1'b1;
        end else begin
          rpl_data <= '0;
          rpl_valid <= 1'b0;
        end
      end
    end
  end

  // Bytes 1 to 19 of the record on the bus. They are read only inside a
  // record, so this register needs no reset.
  always_ff @(posedge clk) begin
    if (rpl_clk) begin
      if (in_record) begin
        record_rest <= {record_rest[143:0], 8'd0};
      end else if (start) begin
        record_rest <= head_data[151:0];
      end
    end
  end

endmodule
