// Lane unit testbench: plays every lane case through a behavioral ring
`timescale 1ns / 1ps

module lane_tb;
  import msd_pkg::*;

  localparam int SAMPLES = 2 * REPLY_SAMPLES;
  localparam int STEP_WORDS = 3 * MAX_STEPS;
  localparam int WORD_CYCLES = 48;
  localparam int HOLD_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = !clk;

  // lane ports
  logic         start = 1'b0;
  logic [1:0]   job_beam = '0;
  logic [15:0]  job_ta = '0;
  logic [10:0]  job_d_lo = '0;
  logic [7:0]   job_la = '0;
  logic [7:0]   job_lb = '0;
  logic [7:0]   job_lab = '0;
  logic [31:0]  job_stamp = '0;
  logic         free;
  logic         reading;
  logic [1:0]   beam;
  logic [15:0]  ring_time = '0;  // driven by the capture model
  logic [1:0]   rd_beam;
  logic         rd_even_req;
  logic [8:0]   rd_even_addr;
  logic         rd_odd_req;
  logic [8:0]   rd_odd_addr;
  logic [255:0] bank_rdata;
  logic [7:0]   bank_rvalid;
  logic [71:0]  bank_raddr;
  logic         out_valid;
  logic         out_ready;
  logic         out_pass;
  logic [111:0] out_bits_a;
  logic [111:0] out_bits_b;
  logic [23:0]  out_syn_a;
  logic [23:0]  out_syn_b;
  logic [19:0]  out_metric;
  logic [1:0]   out_beam;
  logic [10:0]  out_d;
  logic [7:0]   out_la;
  logic [7:0]   out_lb;
  logic [31:0]  out_stamp;
  logic         out_forget;
  logic         drop;
  logic         bist_fail;

  msd_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_rst_n     (rst_n),
    .start        (start),
    .job_beam     (job_beam),
    .job_ta       (job_ta),
    .job_d_lo     (job_d_lo),
    .job_la       (job_la),
    .job_lb       (job_lb),
    .job_lab      (job_lab),
    .job_stamp    (job_stamp),
    .free         (free),
    .reading      (reading),
    .beam         (beam),
    .ring_time    (ring_time),
    .rd_beam      (rd_beam),
    .rd_even_req  (rd_even_req),
    .rd_even_addr (rd_even_addr),
    .rd_odd_req   (rd_odd_req),
    .rd_odd_addr  (rd_odd_addr),
    .bank_rdata   (bank_rdata),
    .bank_rvalid  (bank_rvalid),
    .bank_raddr   (bank_raddr),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_pass     (out_pass),
    .out_bits_a   (out_bits_a),
    .out_bits_b   (out_bits_b),
    .out_syn_a    (out_syn_a),
    .out_syn_b    (out_syn_b),
    .out_metric   (out_metric),
    .out_beam     (out_beam),
    .out_d        (out_d),
    .out_la       (out_la),
    .out_lb       (out_lb),
    .out_stamp    (out_stamp),
    .out_forget   (out_forget),
    .drop         (drop),
    .bist_en      (1'b0),
    .bist_op      (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (9'd0),
    .bist_value   (1'b0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail)
  );

  // cases
  string       case_dir;
  int          case_count;
  logic [7:0]  index_word [1];
  logic [7:0]  case_samples [64][SAMPLES];
  logic [15:0] case_job [64][4];
  logic [111:0] case_expect [64][7];
  logic [15:0] case_steps [64][STEP_WORDS];

  task automatic load_cases();
    logic [7:0]   samples [SAMPLES];
    logic [15:0]  job [4];
    logic [111:0] expect_words [7];
    logic [15:0]  steps [STEP_WORDS];
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/lane";
    end
    $readmemh({case_dir, "/index.hex"}, index_word);
    case_count = int'(index_word[0]);
    if (case_count == 0 || case_count > 64) begin
      $fatal(1, "lane_tb: no lane cases in %s", case_dir);
    end
    for (int k = 0; k < case_count; k++) begin
      for (int i = 0; i < STEP_WORDS; i++) begin
        steps[i] = 'x;
      end
      $readmemh($sformatf("%s/case%02d_samples.hex", case_dir, k), samples);
      $readmemh($sformatf("%s/case%02d_job.hex", case_dir, k), job);
      $readmemh($sformatf("%s/case%02d_expect.hex", case_dir, k), expect_words);
      $readmemh($sformatf("%s/case%02d_steps.hex", case_dir, k), steps);
      case_samples[k] = samples;
      case_job[k] = job;
      case_expect[k] = expect_words;
      case_steps[k] = steps;
    end
  endtask

  // Passes in the order the lane runs them. A pass with no case behind it
  // (the other offset of a pair) is run but not checked.
  typedef struct {
    int          case_index;
    logic        pass_index;
    logic [15:0] ta;
    logic [1:0]  beam;
    logic [10:0] d;
    logic [7:0]  la;
    logic [7:0]  lb;
    logic [31:0] stamp;
  } pass_t;

  pass_t issue_order [$];
  pass_t write_order [$];
  pass_t done_order [$];
  pass_t out_order [$];

  int errors = 0;
  logic [15:0] aged_ta = '0;
  int checked_passes = 0;
  int checked_outcomes = 0;
  int drops = 0;
  int forgets = 0;
  int late_reads = 0;
  int refusals = 0;

  // A summary is printed even after the first 40 mismatches.
  function automatic void fail(string message, bit summary = 1'b0);
    errors++;
    if (errors <= 40 || summary) begin
      $display("lane_tb: MISMATCH %s", message);
    end
  endfunction

  // ring model
  logic [31:0] ring [8][512];
  logic [7:0]  pending_valid = '0;
  logic [8:0]  pending_addr [8];
  logic [7:0]  read_valid = '0;
  logic [8:0]  read_addr [8];
  logic [31:0] read_data [8];
  logic        pace = 1'b0;
  int          write_bank = -1;
  int          word_timer = 0;
  int          write_phase = -1;
  logic [15:0] ring_written_word;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_rdata[32 * bank +: 32] = read_data[bank];
    assign bank_rvalid[bank] = read_valid[bank];
    assign bank_raddr[9 * bank +: 9] = read_addr[bank];
  end

  // The lane may only read words below ring_time. A later word reads back
  // inverted, so a read that breaks the rule also breaks the decode.
  logic [15:0] current_ta = '0;

  function automatic logic written(int bank, logic [8:0] addr);
    logic [9:0]  word;
    logic [13:0] first_word;
    logic [13:0] word_index;
    logic [15:0] distance;
    word = {addr, 1'(bank)};
    first_word = current_ta[15:2];
    word_index = first_word + 14'(10'(word - first_word[9:0]));
    distance = ring_time - {word_index, 2'b00};
    return !distance[15] && distance >= 16'd4;
  endfunction

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       lane_bank;
      logic       request;
      logic [8:0] addr;
      lane_bank = bank / 2 == int'(rd_beam);
      request = lane_bank && (bank % 2 == 0 ? rd_even_req : rd_odd_req);
      addr = bank % 2 == 0 ? rd_even_addr : rd_odd_addr;
      if (lane_bank) begin
        if (request && write_bank == bank) begin
          refusals++;
        end
        pending_valid[bank] <= request && write_bank != bank;
        pending_addr[bank] <= addr;
        read_valid[bank] <= pending_valid[bank];
        read_addr[bank] <= pending_addr[bank];
        if (pending_valid[bank] && !written(bank, pending_addr[bank])) begin
          late_reads++;
          read_data[bank] <= ~ring[bank][pending_addr[bank]];
        end else begin
          read_data[bank] <= ring[bank][pending_addr[bank]];
        end
      end else begin
        // other beams' traffic, which the lane must ignore
        pending_valid[bank] <= 1'b0;
        read_valid[bank] <= 1'($urandom_range(1));
        read_addr[bank] <= 9'($urandom);
        read_data[bank] <= $urandom;
      end
    end
  end

  // Capture: a word of every beam each 48 cycles, beam 0 first, each write
  // taking its bank for one cycle.
  int          time_requests = 0;
  int          time_applied = 0;
  logic [15:0] time_target;
  int          sweep_words = 0;
  int          swept_words = 0;

  always @(posedge clk) begin
    write_bank <= -1;
    if (sweep_words != swept_words) begin
      swept_words <= swept_words + 1;
      ring_time <= ring_time + 16'd4;
    end else if (time_requests != time_applied) begin
      time_applied <= time_requests;
      ring_time <= time_target;
    end else if (word_timer == WORD_CYCLES - 1) begin
      word_timer <= 0;
      ring_time <= ring_time + 16'd4;
      ring_written_word <= ring_time;
      write_phase <= 0;
    end else begin
      word_timer <= word_timer + 1;
      if (write_phase >= 0 && write_phase < 4) begin
        write_phase <= write_phase + 1;
        if (write_phase == int'(rd_beam)) begin
          write_bank <= 2 * write_phase + int'(ring_written_word[2]);
        end
      end
    end
  end

  task automatic place_samples(int case_index, logic [1:0] beam_index, logic [15:0] ta);
    for (int r = 0; r < SAMPLES + 8; r++) begin
      logic [15:0] n;
      logic [7:0]  value;
      n = ta + 16'(r);
      value = r < SAMPLES ? case_samples[case_index][r] : 8'h00;
      ring[2 * beam_index + n[2]][n[11:3]][8 * n[1:0] +: 8] = value;
    end
  endtask

  // monitors
  int issue_step = 0;
  int write_steps = 0;
  pass_t issue_pass;
  pass_t write_pass;
  int cycle = 0;
  int last_first_issue = 0;
  int last_pass_cycles = 0;
  int full_speed_pass = 0;
  int worst_pass_cycles = 0;
  int pass_cycle_total = 0;
  int pass_cycle_count = 0;
  int pass_steps = 0;
  logic fast_job = 1'b0;

  int cycle_limit = 3000000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      $display("lane_tb: MISMATCH lane stopped, %0d passes still to issue, %0d outcomes to come",
               issue_order.size(), out_order.size());
      $fatal(1, "lane_tb: FAIL, time-out at cycle %0d", cycle);
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.issue) begin
      if (dut.step_first) begin
        if (issue_order.size() == 0) begin
          fail("step issued with no pass expected");
        end else begin
          issue_pass = issue_order.pop_front();
        end
        issue_step = 0;
        last_first_issue = cycle;
      end
      if (issue_pass.case_index >= 0) begin
        logic [15:0] expected_kind;
        logic [15:0] expected_start;
        expected_kind = case_steps[issue_pass.case_index][3 * issue_step];
        expected_start = case_steps[issue_pass.case_index][3 * issue_step + 1];
        if (16'(dut.step_kind) !== expected_kind || dut.step_pos - issue_pass.ta !== expected_start) begin
          fail($sformatf("case %0d pass %0d step %0d: kind %0d at r %0d, expected kind %0d at r %0d",
                         issue_pass.case_index, issue_pass.pass_index, issue_step, dut.step_kind,
                         dut.step_pos - issue_pass.ta, expected_kind, expected_start));
        end
      end
      if (dut.step_last) begin
        pass_steps = issue_step + 1;
        if (fast_job) begin
          int cycles;
          cycles = cycle - last_first_issue + 1;
          pass_cycle_total += cycles - pass_steps;
          pass_cycle_count++;
          if (cycles - pass_steps > worst_pass_cycles) begin
            worst_pass_cycles = cycles - pass_steps;
          end
        end
      end
      issue_step++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.u_decisions.wr_en) begin
      int step;
      logic [15:0] data;
      step = 2 * int'(dut.u_decisions.wr_addr[7:0]) + (dut.u_decisions.wr_mask[16] ? 1 : 0);
      data = dut.u_decisions.wr_mask[16] ? dut.u_decisions.wr_data[31:16] : dut.u_decisions.wr_data[15:0];
      if (step == 0) begin
        if (write_order.size() == 0) begin
          fail("decision write with no pass expected");
        end else begin
          write_pass = write_order.pop_front();
        end
        write_steps = 0;
      end
      if (step != write_steps) begin
        fail($sformatf("decision write for step %0d, expected step %0d", step, write_steps));
      end
      if (dut.u_decisions.wr_addr[8] !== write_pass.pass_index) begin
        fail($sformatf("decision write to region %0d in pass %0d", dut.u_decisions.wr_addr[8],
                       write_pass.pass_index));
      end
      if (write_pass.case_index >= 0) begin
        logic [15:0] expected;
        expected = case_steps[write_pass.case_index][3 * step + 2];
        if (data !== expected) begin
          fail($sformatf("case %0d pass %0d step %0d: decisions %04h, expected %04h",
                         write_pass.case_index, write_pass.pass_index, step, data, expected));
        end
      end
      write_steps++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.pass_done) begin
      pass_t done_pass;
      if (done_order.size() == 0) begin
        fail("pass done with no pass expected");
      end else begin
        done_pass = done_order.pop_front();
        if (done_pass.case_index >= 0) begin
          logic [111:0] expect_words [7];
          expect_words = case_expect[done_pass.case_index];
          checked_passes++;
          if (112'(dut.done_steps) !== expect_words[0] || 112'(write_steps) !== expect_words[0]) begin
            fail($sformatf("case %0d pass %0d: %0d steps (%0d written), expected %0d",
                           done_pass.case_index, done_pass.pass_index, dut.done_steps, write_steps,
                           expect_words[0]));
          end
          if (112'(dut.done_metric) !== expect_words[1]) begin
            fail($sformatf("case %0d pass %0d: F %05h, expected %05h", done_pass.case_index,
                           done_pass.pass_index, dut.done_metric, expect_words[1][19:0]));
          end
          if (112'(dut.done_best) !== expect_words[2]) begin
            fail($sformatf("case %0d pass %0d: best state %0d, expected %0d", done_pass.case_index,
                           done_pass.pass_index, dut.done_best, expect_words[2][3:0]));
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      pass_t out_pass_expected;
      if (out_order.size() == 0) begin
        fail("outcome with no pass expected");
      end else begin
        out_pass_expected = out_order.pop_front();
        if (out_pass !== out_pass_expected.pass_index || out_d !== out_pass_expected.d
            || out_beam !== out_pass_expected.beam || out_la !== out_pass_expected.la
            || out_lb !== out_pass_expected.lb || out_stamp !== out_pass_expected.stamp) begin
          fail($sformatf("outcome fields: pass %0d d %0d beam %0d, expected pass %0d d %0d beam %0d",
                         out_pass, out_d, out_beam, out_pass_expected.pass_index,
                         out_pass_expected.d, out_pass_expected.beam));
        end
        if (out_pass_expected.case_index >= 0) begin
          logic [111:0] expect_words [7];
          expect_words = case_expect[out_pass_expected.case_index];
          checked_outcomes++;
          if (112'(out_metric) !== expect_words[1]) begin
            fail($sformatf("case %0d: out_metric %05h, expected %05h", out_pass_expected.case_index,
                           out_metric, expect_words[1][19:0]));
          end
          if (112'(out_syn_a) !== expect_words[3] || 112'(out_syn_b) !== expect_words[4]) begin
            fail($sformatf("case %0d: syndromes %06h %06h, expected %06h %06h",
                           out_pass_expected.case_index, out_syn_a, out_syn_b,
                           expect_words[3][23:0], expect_words[4][23:0]));
          end
          if (out_bits_a !== expect_words[5]) begin
            fail($sformatf("case %0d: A bits %028h, expected %028h", out_pass_expected.case_index,
                           out_bits_a, expect_words[5]));
          end
          if (out_bits_b !== expect_words[6]) begin
            fail($sformatf("case %0d: B bits %028h, expected %028h", out_pass_expected.case_index,
                           out_bits_b, expect_words[6]));
          end
        end
      end
    end
    if (rst_n && drop) begin
      drops++;
    end
    if (rst_n && out_forget) begin
      forgets++;
      foreach (out_order[k]) begin
        if (out_order[k].ta == aged_ta) begin
          fail($sformatf("out_forget at cycle %0d before the pair's first outcome left", cycle));
        end
      end
    end
  end

  logic trace_events = 1'b0;

  always @(posedge clk) begin
    if (trace_events) begin
      if (dut.trace_start) $display("%0d trace_start region %0d ready %b older %0d", cycle, dut.trace_region, dut.region_ready, dut.older);
      if (dut.pass_done) $display("%0d pass_done region %0d", cycle, dut.done_region);
      if (dut.commit) $display("%0d commit region %0d d %0d", cycle, dut.pass_index, dut.pass_d);
      if (out_valid && out_ready) $display("%0d out pass %0d d %0d", cycle, out_pass, out_d);
      if (dut.metric_valid) $display("%0d metric kind %0d first %0d bm %0d %0d %0d %0d", cycle, dut.metric_kind,
                                     dut.metric_first, dut.branch_metric[10:0], dut.branch_metric[21:11],
                                     dut.branch_metric[32:22], dut.branch_metric[43:33]);
    end
  end

  // result stage: mostly ready, sometimes held for a long stretch, and
  // held outright while a wrapped hold (below) keeps a region busy
  int hold_left = 0;
  logic always_ready = 1'b0;
  logic ready_draw = 1'b1;
  logic hold_outcomes = 1'b0;
  logic hold_second_outcomes = 1'b0;

  assign out_ready = ready_draw && !hold_outcomes && !(hold_second_outcomes && out_pass);

  always @(posedge clk) begin
    if (always_ready) begin
      ready_draw <= 1'b1;
    end else if (hold_left > 0) begin
      hold_left <= hold_left - 1;
      ready_draw <= 1'b0;
    end else if ($urandom_range(199) == 0) begin
      hold_left <= HOLD_CYCLES;
      ready_draw <= 1'b0;
    end else begin
      ready_draw <= $urandom_range(3) != 0;
    end
  end

  // jobs
  task automatic run_job(int case_index, int check_pass, logic early, int extra_age);
    logic [10:0] d;
    logic [10:0] d_lo;
    logic [15:0] ta;
    logic [1:0]  beam_index;
    logic [31:0] stamp;
    pass_t       passes [2];
    d = case_job[case_index][0][10:0];
    d_lo = check_pass == 1 ? d - 11'd1 : d;
    ta = 16'($urandom);
    beam_index = 2'($urandom);
    stamp = $urandom;
    while (!free) begin
      @(posedge clk);
    end
    place_samples(case_index, beam_index, ta);
    for (int p = 0; p < 2; p++) begin
      passes[p].case_index = (p == check_pass) ? case_index : -1;
      passes[p].pass_index = 1'(p);
      passes[p].ta = ta;
      passes[p].beam = beam_index;
      passes[p].d = d_lo + 11'(p);
      passes[p].la = case_job[case_index][1][7:0];
      passes[p].lb = case_job[case_index][2][7:0];
      passes[p].stamp = stamp;
    end
    for (int p = 0; p < 2; p++) begin
      if (extra_age == 0 || p == 0) begin
        issue_order.push_back(passes[p]);
        write_order.push_back(passes[p]);
        done_order.push_back(passes[p]);
        out_order.push_back(passes[p]);
      end
    end
    // A found pair is at least 50 samples into B, so an early start gives
    // the lane B's preamble and little else.
    current_ta = ta;
    time_target = early ? ((ta + 16'(d) + 16'd52) & 16'hFFFC) : ((ta + 16'(SAMPLES) + 16'd12) & 16'hFFFC);
    time_requests++;
    // the ring time only moves forward in the chip, so it settles before
    // the start rather than jumping under a running lane
    repeat (3) @(posedge clk);
    fast_job = !early;
    job_beam <= beam_index;
    job_ta <= ta;
    job_d_lo <= d_lo;
    job_la <= case_job[case_index][1][7:0];
    job_lb <= case_job[case_index][2][7:0];
    job_lab <= case_job[case_index][3][7:0];
    job_stamp <= stamp;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    if (extra_age != 0) begin
      aged_ta = ta;
      // age the pair once its first pass has started
      while (!(dut.pass_index && dut.active)) begin
        @(posedge clk);
      end
      time_target = (ta + 16'(AGE_LIMIT) + 16'(extra_age)) & 16'hFFFC;
      time_requests++;
    end
    @(posedge clk);
  endtask

  task automatic run_old_job(int case_index);
    logic [15:0] ta;
    int          drops_before;
    drops_before = drops;
    ta = 16'($urandom);
    while (!free) begin
      @(posedge clk);
    end
    place_samples(case_index, 2'd1, ta);
    current_ta = ta;
    time_target = (ta + 16'(AGE_LIMIT) + 16'd8) & 16'hFFFC;
    time_requests++;
    repeat (3) @(posedge clk);
    job_beam <= 2'd1;
    job_ta <= ta;
    job_d_lo <= case_job[case_index][0][10:0];
    job_la <= case_job[case_index][1][7:0];
    job_lb <= case_job[case_index][2][7:0];
    job_lab <= case_job[case_index][3][7:0];
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (2) @(posedge clk);
    while (!free) begin
      @(posedge clk);
    end
    @(posedge clk);
    if (drops != drops_before + 1) begin
      fail("a pair older than the age limit was not dropped at its first pass");
    end
  endtask

  // every pass traced back and every outcome taken
  task automatic wait_lane_idle();
    while (out_order.size() != 0 || issue_order.size() != 0 || !free || out_valid || dut.trace_running
           || dut.busy != 2'b00 || dut.region_ready != 2'b00 || dut.forget_pending) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  // Wrapped hold. The result stage holds the lane's outcomes, so a pass of
  // the last pair taken waits for its decision region while the ring time
  // goes once round its 16 bits. The pair's age then reads young again,
  // but the lane must still drop it at the pass that waited, and forget
  // its first pass when the second waited. Holding every outcome keeps
  // region 1 busy under the next pair's second pass. Holding only second
  // passes, as a full queue does, keeps both regions busy under the
  // following pair's first pass.
  task automatic run_wrapped_hold(logic second);
    logic [15:0] ta;
    logic [1:0]  beam_index;
    pass_t       first;
    int          drops_before;
    int          forgets_before;
    drops_before = drops;
    forgets_before = forgets;
    wait_lane_idle();
    hold_outcomes = second;
    hold_second_outcomes = !second;
    run_job(8, 0, 1'b0, 0);
    if (!second) begin
      run_job(11, 0, 1'b0, 0);
    end

    // the held pair: with a waiting second pass only its first outcome leaves
    ta = 16'($urandom);
    beam_index = 2'($urandom);
    while (!free) begin
      @(posedge clk);
    end
    place_samples(13, beam_index, ta);
    first.case_index = second ? 13 : -1;
    first.pass_index = 1'b0;
    first.ta = ta;
    first.beam = beam_index;
    first.d = case_job[13][0][10:0];
    first.la = case_job[13][1][7:0];
    first.lb = case_job[13][2][7:0];
    first.stamp = 32'(ta);
    if (second) begin
      issue_order.push_back(first);
      write_order.push_back(first);
      done_order.push_back(first);
      out_order.push_back(first);
    end
    aged_ta = ta;
    current_ta = ta;
    time_target = (ta + 16'(SAMPLES) + 16'd12) & 16'hFFFC;
    time_requests++;
    repeat (3) @(posedge clk);
    fast_job = 1'b0;
    job_beam <= beam_index;
    job_ta <= ta;
    job_d_lo <= first.d;
    job_la <= first.la;
    job_lb <= first.lb;
    job_lab <= case_job[13][3][7:0];
    job_stamp <= first.stamp;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;

    // waiting for its region, then one full turn of the ring time
    while (!(dut.active && dut.pass_index == second && dut.step_valid && dut.step_first && !dut.region_free)) begin
      @(posedge clk);
      if (cycle > cycle_limit - 100000) begin
        fail($sformatf("wrapped hold at pass %0d: the pass never waited for its region", second));
        break;
      end
    end
    sweep_words += 65536 / 4;
    while (swept_words != sweep_words) begin
      @(posedge clk);
    end
    if (!(dut.active && dut.pass_index == second && !dut.region_free)) begin
      fail($sformatf("wrapped hold at pass %0d: the pass stopped waiting before the outcomes were released", second));
    end
    if (16'(ring_time - ta) > 16'(AGE_LIMIT)) begin
      fail($sformatf("wrapped hold: the age reads %0d after the turn, not young", 16'(ring_time - ta)));
    end
    hold_outcomes = 1'b0;
    hold_second_outcomes = 1'b0;

    wait_lane_idle();
    if (drops != drops_before + 1 || forgets != forgets_before + int'(second)) begin
      fail($sformatf("wrapped hold at pass %0d: %0d drops and %0d forgets, expected 1 and %0d",
                     second, drops - drops_before, forgets - forgets_before, int'(second)), 1'b1);
    end
  endtask

  initial begin
    load_cases();
    for (int bank = 0; bank < 8; bank++) begin
      for (int addr = 0; addr < 512; addr++) begin
        ring[bank][addr] = $urandom;
      end
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // every case at its own offset in the first pass, then as the second
    // pass of a pair one lower, once early and once with all samples in
    trace_events = $test$plusargs("events");
    always_ready = $test$plusargs("ready");
    if ($value$plusargs("limit=%d", cycle_limit)) begin
      $display("lane_tb: time-out set to %0d cycles", cycle_limit);
    end
    for (int k = 0; k < case_count; k++) begin
      run_job(k, 0, 1'b0, 0);
      if (case_job[k][0] > 16'd1) begin
        run_job(k, 1, 1'b0, 0);
      end
    end
    for (int k = 0; k < case_count; k++) begin
      run_job(k, k % 2, 1'b1, 0);
    end

    // drops at either pass
    run_old_job(0);
    run_job(5, 0, 1'b0, 16);
    run_job(6, 0, 1'b0, 0);

    // the same after the age has wrapped
    run_wrapped_hold(1'b0);
    run_wrapped_hold(1'b1);

    while (out_order.size() != 0 || issue_order.size() != 0 || !free) begin
      @(posedge clk);
      if (cycle > 4000000) begin
        fail("lane stopped before every pass finished");
        break;
      end
    end
    repeat (20) @(posedge clk);

    if (drops != 4 || forgets != 2) begin
      fail($sformatf("%0d drops and %0d forgets, expected 4 and 2", drops, forgets), 1'b1);
    end
    if (late_reads != 0) begin
      fail($sformatf("%0d reads of words not yet written", late_reads));
    end
    $display("lane_tb: %0d cases, %0d passes and %0d outcomes checked, %0d refused reads",
             case_count, checked_passes, checked_outcomes, refusals);
    $display("lane_tb: pass overhead with all samples in: mean %0.2f, worst %0d cycles over the steps",
             real'(pass_cycle_total) / real'(pass_cycle_count), worst_pass_cycles);
    if (errors != 0) begin
      $fatal(1, "lane_tb: FAIL, %0d mismatches", errors);
    end
    $display("lane_tb: PASS");
    $finish;
  end

endmodule
