// The capture registers the sample bus at the west pads, tags every sample
// with its beam from smp_frame and crosses it into core_clk through the
// FIFO. On the core side we count sample times, pass every kept sample to
// the detector and pack four samples of a beam into one ring word.
module msd_capture (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [7:0]  smp_data,
  input  logic        smp_frame,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,

  output logic        sample_valid,
  output logic [1:0]  sample_beam,
  output logic [7:0]  sample_value,
  output logic [15:0] sample_time,

  output logic        ring_wr_en,
  output logic [2:0]  ring_wr_bank,
  output logic [8:0]  ring_wr_addr,
  output logic [31:0] ring_wr_data,
  output logic [15:0] ring_time,

  output logic        fifo_overflow
);

  // pad registers
  logic [7:0] data_in;
  logic       frame_in;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      data_in <= '0;
      frame_in <= 1'b0;
    end else begin
      data_in <= smp_data;
      frame_in <= smp_frame;
    end
  end

  // beam count
  logic       framed;
  logic [1:0] next_beam;
  logic       push;
  logic [1:0] push_beam;

  assign push = frame_in || framed;
  assign push_beam = frame_in ? 2'd0 : next_beam;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      framed <= 1'b0;
      next_beam <= '0;
    end else if (push) begin
      framed <= 1'b1;
      next_beam <= push_beam + 2'd1;
    end
  end

  // crossing
  logic       popped_valid;
  logic [9:0] popped;

  msd_capture_fifo #(.WIDTH(10)) u_fifo (
    .wr_clk   (smp_clk),
    .wr_rst_n (smp_rst_n),
    .wr_en    (push),
    .wr_data  ({push_beam, data_in}),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_valid (popped_valid),
    .rd_data  (popped),
    .overflow (fifo_overflow)
  );

  // sample times
  // After a datapath reset the FIFO keeps delivering mid-frame, so we
  // wait for the next beam 0 sample before keeping any.
  logic [1:0]  popped_beam;
  logic [7:0]  popped_value;
  logic        started;
  logic        keep;
  logic [15:0] time_count;

  assign popped_beam = popped[9:8];
  assign popped_value = popped[7:0];
  assign keep = popped_valid && (started || popped_beam == 2'd0);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      started <= 1'b0;
      time_count <= '0;
      sample_valid <= 1'b0;
      sample_beam <= '0;
      sample_value <= '0;
      sample_time <= '0;
    end else begin
      sample_valid <= keep;
      sample_beam <= popped_beam;
      sample_value <= popped_value;
      sample_time <= time_count;
      if (keep) begin
        started <= 1'b1;
      end
      if (keep && popped_beam == 2'd3) begin
        time_count <= time_count + 16'd1;
      end
    end
  end

  // word packing
  logic [23:0] partial [4];
  logic        word_done;

  assign word_done = keep && time_count[1:0] == 2'd3;

  // Each beam shifts its first three samples in from the top, so the
  // earliest lands in bits 7:0 by the time the fourth arrives.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        partial[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (keep && !word_done && popped_beam == 2'(b)) begin
          partial[b] <= {popped_value, partial[b][23:8]};
        end
      end
    end
  end

  // ring write
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ring_wr_en <= 1'b0;
      ring_wr_bank <= '0;
      ring_wr_addr <= '0;
      ring_wr_data <= '0;
    end else begin
      ring_wr_en <= word_done;
      ring_wr_bank <= {popped_beam, time_count[2]};
      ring_wr_addr <= time_count[11:3];
      ring_wr_data <= {popped_value, partial[popped_beam]};
    end
  end

  // The sample counter has already moved past the word when its write
  // reaches the bank, so it is the time after that word.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ring_time <= '0;
    end else if (ring_wr_en && ring_wr_bank[2:1] == 2'd3) begin
      ring_time <= time_count;
    end
  end

endmodule
