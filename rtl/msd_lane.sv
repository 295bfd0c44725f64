// Trellis lane. It decodes a pair in two passes, at d_lo into decision
// region 0 and at d_lo + 1 into region 1. The front end issues a step only
// when its window is in the ring and in the lane's window registers, and
// the add-compare-select advances only on issued steps. A region is busy
// from its pass's first step until its traceback has read it, and a pass
// waits for its region, prefetching its first words meanwhile. The age of
// the pair is checked when a pass is ready to take its first step.
module msd_lane
  import msd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,

  // dispatcher
  input  logic         start,
  input  logic [1:0]   job_beam,
  input  logic [15:0]  job_ta,
  input  logic [10:0]  job_d_lo,
  input  logic [7:0]   job_la,
  input  logic [7:0]   job_lb,
  input  logic [7:0]   job_lab,
  input  logic [31:0]  job_stamp,
  output logic         free,
  output logic         reading,
  output logic [1:0]   beam,

  // ring
  input  logic [15:0]  ring_time,
  output logic [1:0]   rd_beam,
  output logic         rd_even_req,
  output logic [8:0]   rd_even_addr,
  output logic         rd_odd_req,
  output logic [8:0]   rd_odd_addr,
  input  logic [255:0] bank_rdata,
  input  logic [7:0]   bank_rvalid,
  input  logic [71:0]  bank_raddr,

  // result stage
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_pass,
  output logic [111:0] out_bits_a,
  output logic [111:0] out_bits_b,
  output logic [23:0]  out_syn_a,
  output logic [23:0]  out_syn_b,
  output logic [19:0]  out_metric,
  output logic [1:0]   out_beam,
  output logic [10:0]  out_d,
  output logic [7:0]   out_la,
  output logic [7:0]   out_lb,
  output logic [31:0]  out_stamp,
  output logic         out_forget,
  output logic         drop,

  // BIST bus
  input  logic         bist_en,
  input  logic         bist_op,
  input  logic         bist_write,
  input  logic [8:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam logic [15:0] FIRST_OFFSET = 16'(DATA_START);
  localparam logic [15:0] LAST_OFFSET = 16'(REPLY_SAMPLES - 1);

  function automatic logic [2:0] modulo_five(input logic [10:0] value);
    logic [2:0] rest;
    rest = '0;
    for (int k = 10; k >= 0; k--) begin
      rest = ({rest, value[k]} >= 4'd5) ? 3'({rest, value[k]} - 4'd5) : 3'({rest, value[k]});
    end
    modulo_five = rest;
  endfunction

  // The ring time comes from the far side of the die. A late copy is safe,
  // because it only ever holds a sample back.
  logic [15:0] ring_time_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ring_time_q <= '0;
    end else begin
      ring_time_q <= ring_time;
    end
  end

  // job
  logic        has_job;
  logic [1:0]  ta_beam;
  logic [15:0] ta;
  logic [10:0] d_lo;
  logic [2:0]  d_lo_mod5;
  logic [7:0]  la;
  logic [7:0]  lb;
  logic [7:0]  lab;
  logic [31:0] stamp;
  logic [15:0] last_first;
  logic [15:0] last_second;
  logic        take_job;

  assign take_job = start && !has_job;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ta_beam <= '0;
      ta <= '0;
      d_lo <= '0;
      d_lo_mod5 <= '0;
      la <= '0;
      lb <= '0;
      lab <= '0;
      stamp <= '0;
      last_first <= '0;
      last_second <= '0;
    end else if (take_job) begin
      ta_beam <= job_beam;
      ta <= job_ta;
      d_lo <= job_d_lo;
      d_lo_mod5 <= modulo_five(job_d_lo);
      la <= job_la;
      lb <= job_lb;
      lab <= job_lab;
      stamp <= job_stamp;
      last_first <= job_ta + 16'(job_d_lo) + LAST_OFFSET;
      last_second <= job_ta + 16'(job_d_lo) + LAST_OFFSET + 16'd1;
    end
  end

  assign free = !has_job;
  assign beam = ta_beam;
  assign rd_beam = ta_beam;

  logic too_old;
  logic [15:0] age;

  assign age = ring_time_q - ta;

  // Once too old, the pair stays so until the lane takes another. A pair
  // held past 65,536 sample times would otherwise read young again.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      too_old <= 1'b0;
    end else if (take_job) begin
      too_old <= 1'b0;
    end else if (age > 16'(AGE_LIMIT)) begin
      too_old <= 1'b1;
    end
  end

  // pass setup
  logic        start_pending;
  logic        second_pending;
  logic        active;
  logic        pass_index;
  logic        init;
  logic        init_pass;
  logic [10:0] init_d;
  logic [2:0]  init_d_mod5;
  logic [15:0] first_time;
  logic [15:0] last_time;

  logic        step_valid;
  logic [15:0] step_pos;
  logic [2:0]  step_length;
  logic [2:0]  step_split;
  logic [1:0]  step_a_mode_first;
  logic [1:0]  step_b_mode_first;
  logic [1:0]  step_a_mode_second;
  logic [1:0]  step_b_mode_second;
  logic [1:0]  step_kind;
  logic        step_zero;
  logic        step_first;
  logic        step_last;
  logic        issue;
  logic        advance;
  logic        drop_now;

  assign init = start_pending || second_pending;
  assign init_pass = !start_pending;
  assign init_d = d_lo + 11'(init_pass);
  assign init_d_mod5 = !init_pass ? d_lo_mod5 : (d_lo_mod5 == 3'd4 ? 3'd0 : d_lo_mod5 + 3'd1);
  assign first_time = ta + FIRST_OFFSET;
  // Both passes' last sample times are summed when the job is taken, so
  // the fetch's end check starts from a register.
  assign last_time = init_pass ? last_second : last_first;

  msd_lane_schedule u_schedule (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .init               (init),
    .init_d             (init_d),
    .init_d_mod5        (init_d_mod5),
    .init_ta            (ta),
    .advance            (advance),
    .step_valid         (step_valid),
    .step_pos           (step_pos),
    .step_length        (step_length),
    .step_split         (step_split),
    .step_a_mode_first  (step_a_mode_first),
    .step_b_mode_first  (step_b_mode_first),
    .step_a_mode_second (step_a_mode_second),
    .step_b_mode_second (step_b_mode_second),
    .step_kind          (step_kind),
    .step_zero          (step_zero),
    .step_first         (step_first),
    .step_last          (step_last)
  );

  // ring reads and the window
  logic [15:0] word_valid;
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic [13:0] step_word;
  logic [3:0]  next_slot;
  logic        spans;
  logic        words_ready;

  assign step_word = step_pos[15:2];

  msd_lane_fetch u_fetch (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .init           (init),
    .init_word      (first_time[15:2]),
    .init_last_word (last_time[15:2]),
    .enable         (active),
    .beam           (ta_beam),
    .ring_time      (ring_time_q),
    .step_valid     (step_valid && active),
    .step_word      (step_word),
    .rd_even_req    (rd_even_req),
    .rd_even_addr   (rd_even_addr),
    .rd_odd_req     (rd_odd_req),
    .rd_odd_addr    (rd_odd_addr),
    .bank_rdata     (bank_rdata),
    .bank_rvalid    (bank_rvalid),
    .bank_raddr     (bank_raddr),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_second    (word_second)
  );

  // issue
  logic [1:0] busy;
  logic       region_free;

  assign next_slot = step_word[3:0] + 4'd1;
  assign spans = 4'(step_pos[1:0]) + 4'(step_length) > 4'd4;
  assign words_ready = word_valid[step_word[3:0]] && (!spans || word_valid[next_slot]);
  assign region_free = !busy[pass_index];
  assign issue = active && step_valid && words_ready
                 && (!step_first || (region_free && !too_old));
  assign drop_now = active && step_valid && step_first && region_free && too_old;
  assign advance = !step_valid || issue;

  // pass sequence
  logic forget_pending;
  logic forget_now;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      has_job <= 1'b0;
      start_pending <= 1'b0;
      second_pending <= 1'b0;
      active <= 1'b0;
      pass_index <= 1'b0;
      forget_pending <= 1'b0;
      drop <= 1'b0;
      out_forget <= 1'b0;
    end else begin
      start_pending <= take_job;
      second_pending <= issue && step_last && !pass_index;
      drop <= drop_now;
      out_forget <= forget_now;
      if (take_job) begin
        has_job <= 1'b1;
      end
      if (init) begin
        active <= 1'b1;
        pass_index <= init_pass;
      end else if (issue && step_last && pass_index) begin
        active <= 1'b0;
        has_job <= 1'b0;
      end else if (drop_now) begin
        active <= 1'b0;
        has_job <= pass_index;
        forget_pending <= pass_index;
      end
      if (forget_now) begin
        forget_pending <= 1'b0;
        has_job <= 1'b0;
      end
    end
  end

  assign reading = active;

  // branch metrics
  logic        metric_valid;
  logic [1:0]  metric_kind;
  logic        metric_first;
  logic        metric_last;
  logic        metric_region;
  logic [43:0] branch_metric;

  msd_lane_branch u_branch (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .level_load    (init),
    .load_la       (la),
    .load_lb       (lb),
    .load_lab      (lab),
    .issue         (issue),
    .word_first    (word_first),
    .word_second   (word_second),
    .offset        (step_pos[1:0]),
    .length        (step_length),
    .split         (step_split),
    .a_mode_first  (step_a_mode_first),
    .b_mode_first  (step_b_mode_first),
    .a_mode_second (step_a_mode_second),
    .b_mode_second (step_b_mode_second),
    .kind          (step_kind),
    .zero          (step_zero),
    .first         (step_first),
    .last          (step_last),
    .region        (pass_index),
    .metric_valid  (metric_valid),
    .metric_kind   (metric_kind),
    .metric_first  (metric_first),
    .metric_last   (metric_last),
    .metric_region (metric_region),
    .branch_metric (branch_metric)
  );

  // add-compare-select
  logic        dec_wr_en;
  logic [8:0]  dec_wr_addr;
  logic [31:0] dec_wr_data;
  logic [31:0] dec_wr_mask;
  logic        pass_done;
  logic        done_region;
  logic [8:0]  done_steps;
  logic [3:0]  done_best;
  logic [19:0] done_metric;

  msd_lane_acs u_acs (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .step_valid    (metric_valid),
    .step_kind     (metric_kind),
    .step_first    (metric_first),
    .step_last     (metric_last),
    .step_region   (metric_region),
    .branch_metric (branch_metric),
    .wr_en         (dec_wr_en),
    .wr_addr       (dec_wr_addr),
    .wr_data       (dec_wr_data),
    .wr_mask       (dec_wr_mask),
    .done          (pass_done),
    .done_region   (done_region),
    .done_steps    (done_steps),
    .done_best     (done_best),
    .done_metric   (done_metric)
  );

  // Region records. The pair's fields are taken a cycle after the pass's
  // first step, while the job is still held, and the pass's result when it
  // is done. The cycle keeps the late issue decision off the record enables,
  // and nothing reads a record before its pass is done.
  logic [1:0]  region_beam [2];
  logic [10:0] region_d [2];
  logic [7:0]  region_la [2];
  logic [7:0]  region_lb [2];
  logic [31:0] region_stamp [2];
  logic [8:0]  region_steps [2];
  logic [3:0]  region_best [2];
  logic [19:0] region_metric [2];
  logic [1:0]  region_ready;
  logic        older;
  logic        trace_start;
  logic        trace_region;
  logic        trace_running;
  logic        trace_read_done;
  logic        commit;
  logic        record;
  logic [10:0] pass_d;

  assign commit = issue && step_first;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pass_d <= '0;
      record <= 1'b0;
    end else begin
      record <= commit;
      if (init) begin
        pass_d <= init_d;
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int r = 0; r < 2; r++) begin
        region_beam[r] <= '0;
        region_d[r] <= '0;
        region_la[r] <= '0;
        region_lb[r] <= '0;
        region_stamp[r] <= '0;
        region_steps[r] <= '0;
        region_best[r] <= '0;
        region_metric[r] <= '0;
      end
    end else begin
      if (record) begin
        region_beam[pass_index] <= ta_beam;
        region_d[pass_index] <= pass_d;
        region_la[pass_index] <= la;
        region_lb[pass_index] <= lb;
        region_stamp[pass_index] <= stamp;
      end
      if (pass_done) begin
        region_steps[done_region] <= done_steps;
        region_best[done_region] <= done_best;
        region_metric[done_region] <= done_metric;
      end
    end
  end

  // Tracebacks run in pass order. Both regions can be waiting only while
  // the result stage holds an outcome, and then the older goes first.
  assign trace_region = (region_ready == 2'b11) ? older : region_ready[1];
  assign trace_start = !trace_running && !out_valid && region_ready != 2'b00;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      busy <= '0;
      region_ready <= '0;
      older <= 1'b0;
    end else begin
      if (commit) begin
        busy[pass_index] <= 1'b1;
      end
      if (trace_read_done) begin
        busy[out_pass] <= 1'b0;
      end
      if (pass_done) begin
        region_ready[done_region] <= 1'b1;
      end
      if (trace_start) begin
        region_ready[trace_region] <= 1'b0;
        older <= !trace_region;
      end else if (pass_done && !region_ready[!done_region]) begin
        older <= done_region;
      end
    end
  end

  // Pass outcome fields, copied when its traceback starts so that the
  // region can take the next pass while the outcome waits.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      out_pass <= 1'b0;
      out_metric <= '0;
      out_beam <= '0;
      out_d <= '0;
      out_la <= '0;
      out_lb <= '0;
      out_stamp <= '0;
    end else if (trace_start) begin
      out_pass <= trace_region;
      out_metric <= region_metric[trace_region];
      out_beam <= region_beam[trace_region];
      out_d <= region_d[trace_region];
      out_la <= region_la[trace_region];
      out_lb <= region_lb[trace_region];
      out_stamp <= region_stamp[trace_region];
    end
  end

  // A pair dropped before its second pass is forgotten only once its first
  // outcome has left, so that the result stage sees the two in order.
  assign forget_now = forget_pending && !busy[0]
                      && !((trace_running || out_valid) && !out_pass);

  // traceback
  logic        dec_rd_en;
  logic [8:0]  dec_rd_addr;
  logic [31:0] dec_rd_data;

  msd_lane_traceback u_traceback (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .start        (trace_start),
    .start_region (trace_region),
    .start_steps  (region_steps[trace_region]),
    .start_best   (region_best[trace_region]),
    .start_d      (region_d[trace_region]),
    .rd_en        (dec_rd_en),
    .rd_addr      (dec_rd_addr),
    .rd_data      (dec_rd_data),
    .running      (trace_running),
    .read_done    (trace_read_done),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .bits_a       (out_bits_a),
    .bits_b       (out_bits_b),
    .syn_a        (out_syn_a),
    .syn_b        (out_syn_b)
  );

  // decision memory
  msd_sram_dp512x32 u_decisions (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_en      (dec_wr_en),
    .wr_addr    (dec_wr_addr),
    .wr_data    (dec_wr_data),
    .wr_mask    (dec_wr_mask),
    .rd_en      (dec_rd_en),
    .rd_addr    (dec_rd_addr),
    .rd_data    (dec_rd_data),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

endmodule
