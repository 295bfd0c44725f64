// Estimator over the whole range of its dividers, random pairs, and the
// missing level measured in B's samples on several beams at once
`timescale 1ns / 1ps

module estimator_tb;

  localparam int LATENCY = 3;
  localparam int LEVEL_LATENCY = 2;
  localparam int WATCHED = 200;
  localparam int MAX_JOBS = 2048;

  logic clk = 1'b0;
  logic dp_rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        pair_valid = 1'b0;
  logic [1:0]  pair_beam = '0;
  logic [15:0] pair_ta = '0;
  logic [10:0] pair_d0 = '0;
  logic [11:0] pair_level_a_sum = '0;
  logic [11:0] pair_level_b_sum = '0;
  logic [3:0]  pair_level_b_count = '0;
  logic [11:0] pair_level_ab_sum = '0;
  logic [3:0]  pair_level_ab_count = '0;
  logic [13:0] pair_score = '0;
  logic [13:0] pair_score_next = '0;
  logic [31:0] pair_stamp = '0;

  logic        watch_valid = 1'b0;
  logic [1:0]  watch_beam = '0;
  logic [2:0]  watch_phase = '0;
  logic        watch_last = 1'b0;
  logic [7:0]  watch_value = '0;

  logic        est_valid;
  logic        est_wait;
  logic [1:0]  est_beam;
  logic [15:0] est_ta;
  logic [10:0] est_d_lo;
  logic [7:0]  est_la;
  logic [7:0]  est_lb;
  logic [7:0]  est_lab;
  logic [31:0] est_stamp;

  logic        level_valid;
  logic [1:0]  level_beam;
  logic        level_is_ab;
  logic [7:0]  level_value;

  msd_estimator u_estimator (
    .clk                 (clk),
    .dp_rst_n            (dp_rst_n),
    .scan_en             (1'b0),
    .pair_valid          (pair_valid),
    .pair_beam           (pair_beam),
    .pair_ta             (pair_ta),
    .pair_d0             (pair_d0),
    .pair_level_a_sum    (pair_level_a_sum),
    .pair_level_b_sum    (pair_level_b_sum),
    .pair_level_b_count  (pair_level_b_count),
    .pair_level_ab_sum   (pair_level_ab_sum),
    .pair_level_ab_count (pair_level_ab_count),
    .pair_score          (pair_score),
    .pair_score_next     (pair_score_next),
    .pair_stamp          (pair_stamp),
    .watch_valid         (watch_valid),
    .watch_beam          (watch_beam),
    .watch_phase         (watch_phase),
    .watch_last          (watch_last),
    .watch_value         (watch_value),
    .est_valid           (est_valid),
    .est_wait            (est_wait),
    .est_beam            (est_beam),
    .est_ta              (est_ta),
    .est_d_lo            (est_d_lo),
    .est_la              (est_la),
    .est_lb              (est_lb),
    .est_lab             (est_lab),
    .est_stamp           (est_stamp),
    .level_valid         (level_valid),
    .level_beam          (level_beam),
    .level_is_ab         (level_is_ab),
    .level_value         (level_value)
  );

  // reference, written from the estimator table
  typedef struct packed {
    logic        wait_level;
    logic [1:0]  beam;
    logic [15:0] ta;
    logic [10:0] d_lo;
    logic [7:0]  la;
    logic [7:0]  lb;
    logic [7:0]  lab;
    logic [31:0] stamp;
  } estimate_t;

  function automatic int rounded_mean(input int sum, input int count);
    return (sum + count / 2) / count;
  endfunction

  function automatic int level_a(input int level_a_sum);
    return (level_a_sum + 6) / 12;
  endfunction

  function automatic estimate_t reference();
    estimate_t result;
    int b_count;
    int ab_count;
    int lb;
    int lab;
    int score;
    int score_next;
    int frac;
    int h;
    int d_lo;
    b_count = int'(pair_level_b_count);
    ab_count = int'(pair_level_ab_count);
    lb = b_count != 0 ? rounded_mean(int'(pair_level_b_sum), b_count) : 0;
    lab = ab_count != 0 ? rounded_mean(int'(pair_level_ab_sum), ab_count) : 0;

    // a waiting pair repeats the level it shows in the other field
    if (b_count == 0) begin
      lb = lab;
    end
    if (ab_count == 0) begin
      lab = lb;
    end
    score = int'(signed'(pair_score));
    score_next = int'(signed'(pair_score_next));
    frac = 4 * score_next >= 3 * score ? 1 : 0;
    h = 2 * int'(pair_d0) + frac;
    d_lo = (h - 1) >>> 1;
    d_lo = d_lo < 1 ? 1 : d_lo;
    result.wait_level = b_count == 0 || ab_count == 0;
    result.beam = pair_beam;
    result.ta = pair_ta;
    result.d_lo = 11'(d_lo);
    result.la = 8'(level_a(int'(pair_level_a_sum)));
    result.lb = 8'(lb);
    result.lab = 8'(lab);
    result.stamp = pair_stamp;
    return result;
  endfunction

  // missing level reference, one watch a beam
  function automatic logic inner(input int phase);
    return phase >= 1 && phase <= 3;
  endfunction

  function automatic logic is_clear(input int d0_mod_five, input int o);
    return inner(o % 5) && inner((d0_mod_five + o) % 5);
  endfunction

  function automatic int distance(input int first, input int second);
    return first > second ? first - second : second - first;
  endfunction

  logic watch_armed [4];
  logic watch_is_ab [4];
  int   watch_d0_mod_five [4];
  int   watch_la [4];
  int   watch_lk [4];
  int   watch_sum [4];
  int   watch_count [4];
  logic watch_stopped_early [4];

  // rules seen to act, all of which must be seen by the end
  int cover_take [5];
  int cover_unclear_far [5];
  int cover_edge_taken [3];
  int cover_edge_left [3];
  int cover_stop_early = 0;
  int cover_after_stop = 0;
  int cover_end [5];
  int cover_round [4][4];
  int cover_kind [2];
  int cover_unarmed_far = 0;
  int cover_beams_armed = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      watch_armed[b] = 1'b0;
      watch_stopped_early[b] = 1'b0;
    end
    for (int i = 0; i < 5; i++) begin
      cover_take[i] = 0;
      cover_unclear_far[i] = 0;
      cover_end[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      cover_edge_taken[i] = 0;
      cover_edge_left[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        cover_round[i][j] = 0;
      end
    end
    cover_kind[0] = 0;
    cover_kind[1] = 0;
  end

  // expected outputs, LATENCY and LEVEL_LATENCY cycles behind the inputs
  estimate_t expected [8];
  logic      expected_valid [8];
  logic      level_expected_valid [8];
  logic [1:0] level_expected_beam [8];
  logic      level_expected_is_ab [8];
  logic [7:0] level_expected_value [8];
  int        cycle = 0;
  int        checks = 0;
  int        errors = 0;
  int        levels_seen = 0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      expected_valid[i] = 1'b0;
      level_expected_valid[i] = 1'b0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d %s", cycle, message);
    end
  endtask

  task automatic watch_step();
    int b;
    int x;
    int margin;
    logic far;
    logic clear;
    b = int'(watch_beam);
    x = int'(watch_value);
    if (!watch_armed[b]) begin
      if (inner(int'(watch_phase)) && x > 40) begin
        cover_unarmed_far++;
      end
      return;
    end
    margin = watch_la[b] / 8;
    far = x > margin && distance(x, watch_la[b]) > margin && distance(x, watch_lk[b]) > margin;
    clear = inner(int'(watch_phase)) && inner((int'(watch_phase) + watch_d0_mod_five[b]) % 5);
    if (!clear && far) begin
      cover_unclear_far[watch_d0_mod_five[b]]++;
    end
    if (clear) begin
      for (int k = 0; k < 3; k++) begin
        int known;
        int others;
        known = k == 0 ? 0 : k == 1 ? watch_la[b] : watch_lk[b];
        others = k == 0 ? (distance(x, watch_la[b]) > margin + 1 && distance(x, watch_lk[b]) > margin + 1)
               : k == 1 ? (x > margin + 1 && distance(x, watch_lk[b]) > margin + 1)
               : (x > margin + 1 && distance(x, watch_la[b]) > margin + 1);
        if (others && distance(x, known) == margin + 1) begin
          cover_edge_taken[k]++;
        end
        if (others && distance(x, known) == margin) begin
          cover_edge_left[k]++;
        end
      end
    end
    if (clear && far) begin
      cover_take[watch_d0_mod_five[b]]++;
      watch_sum[b] += x;
      watch_count[b]++;
    end
    if ((clear && far && watch_count[b] == 4) || watch_last) begin
      int value;
      int slot;
      value = watch_count[b] == 0 ? watch_lk[b] : rounded_mean(watch_sum[b], watch_count[b]);
      slot = cycle % 8;
      level_expected_valid[slot] = 1'b1;
      level_expected_beam[slot] = 2'(b);
      level_expected_is_ab[slot] = watch_is_ab[b];
      level_expected_value[slot] = 8'(value);
      cover_kind[watch_is_ab[b]]++;
      if (watch_count[b] > 1) begin
        cover_round[watch_count[b] - 1][watch_sum[b] % watch_count[b]]++;
      end
      if (watch_last) begin
        cover_end[watch_count[b]]++;
      end else begin
        cover_stop_early++;
      end
      watch_armed[b] = 1'b0;
      watch_stopped_early[b] = !watch_last;
    end
  endtask

  always @(posedge clk) begin
    estimate_t seen;
    estimate_t want;
    int slot;
    seen = {est_wait, est_beam, est_ta, est_d_lo, est_la, est_lb, est_lab, est_stamp};
    slot = (cycle - LATENCY) % 8;
    want = expected[slot];
    if (cycle >= LATENCY) begin
      if (est_valid !== expected_valid[slot]) begin
        fail($sformatf("est_valid %b, expected %b", est_valid, expected_valid[slot]));
      end else if (est_valid) begin
        checks++;
        if (seen !== want) begin
          fail($sformatf("wait %b d_lo %0d LA %0d LB %0d LAB %0d, expected %b %0d %0d %0d %0d",
                         est_wait, est_d_lo, est_la, est_lb, est_lab, want.wait_level, want.d_lo,
                         want.la, want.lb, want.lab));
        end
      end
    end
    expected_valid[cycle % 8] = pair_valid;
    expected[cycle % 8] = reference();

    // the missing level
    slot = (cycle - LEVEL_LATENCY) % 8;
    if (cycle >= LEVEL_LATENCY) begin
      checks++;
      if (level_valid !== level_expected_valid[slot]) begin
        fail($sformatf("level_valid %b beam %0d value %0d, expected %b beam %0d value %0d", level_valid,
                       level_beam, level_value, level_expected_valid[slot], level_expected_beam[slot],
                       level_expected_value[slot]));
      end else if (level_valid) begin
        levels_seen++;
        if (level_beam !== level_expected_beam[slot] || level_is_ab !== level_expected_is_ab[slot]
            || level_value !== level_expected_value[slot]) begin
          fail($sformatf("level beam %0d is_ab %b value %0d, expected %0d %b %0d", level_beam,
                         level_is_ab, level_value, level_expected_beam[slot],
                         level_expected_is_ab[slot], level_expected_value[slot]));
        end
      end
    end
    level_expected_valid[cycle % 8] = 1'b0;
    if (!dp_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        watch_armed[b] = 1'b0;
      end
    end else begin
      if (pair_valid) begin
        watch_stopped_early[pair_beam] = 1'b0;
      end
      if (pair_valid && (pair_level_b_count == 0 || pair_level_ab_count == 0)) begin
        int b;
        int armed;
        b = int'(pair_beam);
        watch_armed[b] = 1'b1;
        watch_is_ab[b] = pair_level_ab_count == 0;
        watch_d0_mod_five[b] = int'(pair_d0) % 5;
        watch_la[b] = level_a(int'(pair_level_a_sum));
        watch_lk[b] = pair_level_ab_count == 0
                    ? rounded_mean(int'(pair_level_b_sum), int'(pair_level_b_count))
                    : rounded_mean(int'(pair_level_ab_sum), int'(pair_level_ab_count));
        watch_sum[b] = 0;
        watch_count[b] = 0;
        armed = 0;
        for (int c = 0; c < 4; c++) begin
          armed += int'(watch_armed[c]);
        end
        cover_beams_armed = armed > cover_beams_armed ? armed : cover_beams_armed;
      end
      if (watch_valid) begin
        if (watch_stopped_early[watch_beam] && inner(int'(watch_phase)) && int'(watch_value) > 40) begin
          cover_after_stop++;
        end
        watch_step();
      end
    end
    cycle++;
  end

  task automatic drive();
    @(negedge clk);
    pair_valid = 1'b1;
    pair_beam = 2'($urandom);
    pair_ta = 16'($urandom);
    pair_stamp = $urandom;
  endtask

  // Sums are of 8-bit samples, and the detector gives 2 to 12 level
  // samples in all.
  task automatic levels(input int b_sum, input int b_count, input int ab_sum, input int ab_count);
    pair_level_b_sum = 12'(b_sum);
    pair_level_b_count = 4'(b_count);
    pair_level_ab_sum = 12'(ab_sum);
    pair_level_ab_count = 4'(ab_count);
  endtask

  task automatic random_levels();
    int total;
    int b_count;
    int ab_count;
    total = $urandom_range(12, 2);
    b_count = $urandom_range(total);
    ab_count = total - b_count;
    levels($urandom_range(255 * b_count), b_count, $urandom_range(255 * ab_count), ab_count);
  endtask

  // a sum whose rounded mean over count samples is level
  function automatic int sum_for_mean(input int level, input int count);
    int low;
    int sum;
    low = level * count - count / 2;
    sum = low + int'($urandom_range(count - 1));
    sum = sum < 0 ? 0 : sum;
    return sum > 255 * count ? 255 * count : sum;
  endfunction

  function automatic int sum_for_level_a(input int level);
    int sum;
    sum = 12 * level - 6 + int'($urandom_range(11));
    sum = sum < 0 ? 0 : sum;
    return sum > 3060 ? 3060 : sum;
  endfunction

  // Jobs: one pair and B's samples 80 to 279 on the watch bus. A job of
  // kind 0 shows A on only (LB missing), kind 1 A off only (LAB missing)
  // and kind 2 both.
  int         job_count = 0;
  int         job_beam [MAX_JOBS];
  int         job_kind [MAX_JOBS];
  int         job_la [MAX_JOBS];
  int         job_lk [MAX_JOBS];
  int         job_other [MAX_JOBS];
  int         job_d0 [MAX_JOBS];
  logic [7:0] job_value [MAX_JOBS][WATCHED];

  function automatic int new_job(input int kind, input int la, input int lk, input int d0_mod_five);
    int id;
    id = job_count;
    job_count++;
    job_beam[id] = id % 4;
    job_kind[id] = kind;
    job_la[id] = la;
    job_lk[id] = lk;
    job_other[id] = $urandom_range(255);
    job_d0[id] = 5 * int'($urandom_range(239, 1)) + d0_mod_five - (d0_mod_five == 0 ? 0 : 5);
    for (int i = 0; i < WATCHED; i++) begin
      int pick;
      pick = $urandom_range(2);
      job_value[id][i] = 8'(pick == 0 ? 0 : pick == 1 ? la : lk);
    end
    return id;
  endfunction

  // the clear positions o = 80 to 279 of a job, in order
  function automatic int clear_position(input int id, input int n);
    int seen;
    seen = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (is_clear(job_d0[id] % 5, 80 + i)) begin
        if (seen == n) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int clear_count(input int id);
    int count;
    count = 0;
    for (int i = 0; i < WATCHED; i++) begin
      count += int'(is_clear(job_d0[id] % 5, 80 + i));
    end
    return count;
  endfunction

  // the value lying farthest from 0, LA and LK, other than avoid
  function automatic int far_value(input int la, input int lk, input int avoid);
    int best;
    int best_gap;
    best = 0;
    best_gap = -1;
    for (int x = 0; x < 256; x++) begin
      int gap;
      gap = x;
      gap = distance(x, la) < gap ? distance(x, la) : gap;
      gap = distance(x, lk) < gap ? distance(x, lk) : gap;
      if (distance(x, avoid) >= 2 && gap > best_gap) begin
        best = x;
        best_gap = gap;
      end
    end
    return best;
  endfunction

  // Clear samples for each d0 modulo 5: every unclear sample lies far
  // from the known levels, and two clear ones near the end hold the
  // missing level.
  task automatic clear_jobs();
    for (int d0_mod_five = 0; d0_mod_five < 5; d0_mod_five++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int id;
        int count;
        id = new_job(kind, 80, kind == 0 ? 200 : 30, d0_mod_five);
        count = clear_count(id);
        for (int i = 0; i < WATCHED; i++) begin
          if (!is_clear(d0_mod_five, 80 + i)) begin
            job_value[id][i] = 8'(110 + i % 7);
          end
        end
        job_value[id][clear_position(id, count - 2)] = 8'd150;
        job_value[id][clear_position(id, count - 1)] = 8'd161;
      end
    end
  endtask

  // One sample exactly LA / 8 or one more from a known level, then a far
  // one, so the level tells whether the first was taken.
  task automatic margin_jobs();
    int config_la [7];
    int config_lk [7];
    config_la = '{64, 71, 7, 255, 200, 96, 150};
    config_lk = '{200, 20, 100, 120, 60, 255, 3};
    for (int c = 0; c < 7; c++) begin
      int la;
      int lk;
      int margin;
      la = config_la[c];
      lk = config_lk[c];
      margin = la / 8;
      for (int k = 0; k < 3; k++) begin
        for (int step = 0; step < 4; step++) begin
          int known;
          int delta;
          int x;
          int id;
          known = k == 0 ? 0 : k == 1 ? la : lk;
          delta = step == 0 ? -margin - 1 : step == 1 ? -margin : step == 2 ? margin : margin + 1;
          x = known + delta;
          if (x >= 0 && x <= 255) begin
            id = new_job((c + k + step) % 2, la, lk, (c + step) % 5);
            job_value[id][clear_position(id, 3 + step)] = 8'(x);
            job_value[id][clear_position(id, 20 + k)] = 8'(far_value(la, lk, x));
          end
        end
      end
    end
  endtask

  // six far samples, of which the first four make the level
  task automatic stop_jobs();
    int values [6];
    values = '{100, 103, 110, 121, 130, 140};
    for (int d0_mod_five = 0; d0_mod_five < 5; d0_mod_five++) begin
      int id;
      int count;
      id = new_job(d0_mod_five % 2, 60, 180, d0_mod_five);
      for (int n = 0; n < 6; n++) begin
        job_value[id][clear_position(id, 2 + 7 * n)] = 8'(values[n] + d0_mod_five);
      end

      // the fourth taken at the last clear sample
      id = new_job(1 - d0_mod_five % 2, 60, 180, d0_mod_five);
      count = clear_count(id);
      for (int n = 0; n < 4; n++) begin
        job_value[id][clear_position(id, count - 4 + n)] = 8'(values[n] + d0_mod_five);
      end
    end
  endtask

  // counts 0 to 3 taken early, so the level waits for o = 279
  task automatic end_jobs();
    for (int count = 0; count < 4; count++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int id;
        id = new_job(kind, 40, 90 + 40 * kind, count + kind);
        for (int n = 0; n < count; n++) begin
          job_value[id][clear_position(id, n)] = 8'(200 + 10 * n + kind);
        end
      end
    end
  endtask

  // sums with every remainder of counts 2 to 4, and full scale
  task automatic round_jobs();
    for (int count = 2; count <= 4; count++) begin
      for (int remainder = 0; remainder < count; remainder++) begin
        int id;
        id = new_job(remainder % 2, 40, 200, (remainder + count) % 5);
        for (int n = 0; n < count; n++) begin
          job_value[id][clear_position(id, 5 * n)] = 8'(n < remainder ? 101 : 100);
        end
        id = new_job(1 - remainder % 2, 60, 120, remainder);
        for (int n = 0; n < count; n++) begin
          job_value[id][clear_position(id, 5 * n + 1)] = 8'(n < remainder ? 254 : 255);
        end
      end
    end
  endtask

  // pairs that show both kinds measure nothing
  task automatic both_jobs();
    for (int n = 0; n < 8; n++) begin
      int id;
      id = new_job(2, 50, 150, n % 5);
      for (int i = 0; i < WATCHED; i++) begin
        job_value[id][i] = 8'(90 + i % 13);
      end
    end
  endtask

  // random pairs, with samples on, near and exactly at the margins
  task automatic random_jobs(input int count);
    for (int n = 0; n < count; n++) begin
      int id;
      int la;
      int lk;
      int margin;
      int rate;
      int missing;
      la = $urandom_range(255);
      lk = $urandom_range(255);
      margin = la / 8;
      id = new_job($urandom_range(9) == 0 ? 2 : $urandom_range(1), la, lk, $urandom_range(4));
      rate = $urandom_range(4) == 0 ? 0 : $urandom_range(40, 1);
      missing = $urandom_range(255);
      for (int i = 0; i < WATCHED; i++) begin
        int known;
        int pick;
        known = $urandom_range(2);
        known = known == 0 ? 0 : known == 1 ? la : lk;
        pick = $urandom_range(199);
        if (pick < rate) begin
          int x;
          x = missing + int'($urandom_range(4)) - 2;
          job_value[id][i] = 8'(x < 0 ? 0 : x > 255 ? 255 : x);
        end else if (pick < rate + 10) begin
          int x;
          x = known + ($urandom_range(1) == 1 ? 1 : -1) * (margin + int'($urandom_range(1)));
          job_value[id][i] = 8'(x < 0 ? 0 : x > 255 ? 255 : x);
        end else if (pick < rate + 14) begin
          job_value[id][i] = 8'($urandom_range(255));
        end else if (margin > 0) begin
          int x;
          x = known + int'($urandom_range(2 * margin)) - margin;
          job_value[id][i] = 8'(x < 0 ? 0 : x > 255 ? 255 : x);
        end
      end
    end
  endtask

  // Each beam runs its jobs in turn, as B replies follow each other: the
  // pair, then at least 117 cycles later its samples, each at least four
  // cycles after the one before on the beam. One pair and one watched
  // sample go out a cycle, from any beam.
  task automatic run_jobs(input int first, input int last);
    int current [4];
    int stage [4];
    int wait_cycles [4];
    int sample [4];
    int done;
    for (int b = 0; b < 4; b++) begin
      current[b] = first - 1;
      stage[b] = 0;
      wait_cycles[b] = $urandom_range(20);
    end
    done = 0;
    while (done < 4) begin
      int order;
      logic pair_sent;
      logic watch_sent;
      @(negedge clk);
      pair_valid = 1'b0;
      watch_valid = 1'b0;
      pair_sent = 1'b0;
      watch_sent = 1'b0;
      order = $urandom_range(3);
      done = 0;
      for (int n = 0; n < 4; n++) begin
        int b;
        int id;
        b = (order + n) % 4;
        if (wait_cycles[b] > 0) begin
          wait_cycles[b]--;
        end else if (stage[b] == 0) begin
          do begin
            current[b]++;
          end while (current[b] < last && job_beam[current[b]] != b);
          stage[b] = current[b] < last ? 1 : 3;
        end else if (stage[b] == 1 && !pair_sent) begin
          int b_count;
          int ab_count;
          id = current[b];
          pair_sent = 1'b1;
          pair_valid = 1'b1;
          pair_beam = 2'(b);
          pair_ta = 16'($urandom);
          pair_stamp = $urandom;
          pair_d0 = 11'(job_d0[id]);
          pair_score = 14'($urandom);
          pair_score_next = 14'($urandom);
          pair_level_a_sum = 12'(sum_for_level_a(job_la[id]));
          if (job_kind[id] == 0) begin
            ab_count = $urandom_range(12, 2);
            levels(0, 0, sum_for_mean(job_lk[id], ab_count), ab_count);
          end else if (job_kind[id] == 1) begin
            b_count = $urandom_range(12, 2);
            levels(sum_for_mean(job_lk[id], b_count), b_count, 0, 0);
          end else begin
            b_count = $urandom_range(11, 1);
            ab_count = $urandom_range(12 - b_count, 1);
            levels(sum_for_mean(job_lk[id], b_count), b_count, sum_for_mean(job_other[id], ab_count),
                   ab_count);
          end
          stage[b] = 2;
          sample[b] = 0;
          wait_cycles[b] = $urandom_range(300, 117);
        end else if (stage[b] == 2 && !watch_sent) begin
          id = current[b];
          watch_sent = 1'b1;
          watch_valid = 1'b1;
          watch_beam = 2'(b);
          watch_phase = 3'((80 + sample[b]) % 5);
          watch_last = sample[b] == WATCHED - 1;
          watch_value = job_value[id][sample[b]];
          sample[b]++;
          if (sample[b] == WATCHED) begin
            stage[b] = 0;
            wait_cycles[b] = $urandom_range(40, 4);
          end else begin
            wait_cycles[b] = $urandom_range(10, 3);
          end
        end
        if (stage[b] == 3) begin
          done++;
        end
      end
    end
    @(negedge clk);
    pair_valid = 1'b0;
    watch_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    dp_rst_n = 1'b1;

    // every level sum of A, for LA
    for (int value = 0; value <= 255 * 12; value++) begin
      drive();
      pair_level_a_sum = 12'(value);
      levels(value % 3061, 12, value % 7, value % 7 == 0 ? 0 : 1);
      pair_d0 = 11'(value % 2048);
    end

    // Every count with every sum it can take, in each divider with the
    // other kind empty, so that the pair waits and the level repeats, and
    // then beside a random count of the other kind.
    for (int count = 1; count <= 12; count++) begin
      for (int sum = 0; sum <= 255 * count; sum++) begin
        int other;
        drive();
        pair_level_a_sum = 12'($urandom_range(3060));
        levels(sum, count, 0, 0);
        drive();
        levels(0, 0, sum, count);
        drive();
        other = $urandom_range(12 - count);
        if ($urandom_range(1) == 1) begin
          levels(sum, count, $urandom_range(255 * other), other);
        end else begin
          levels($urandom_range(255 * other), other, sum, count);
        end
      end
    end

    // every offset with both halves, and the score ratio at its edge
    for (int value = 0; value < 2048; value++) begin
      drive();
      pair_d0 = 11'(value);
      pair_score = 14'(4 * (value % 1000));
      pair_score_next = 14'(3 * (value % 1000));
      drive();
      pair_score_next = 14'(3 * (value % 1000) - 1);
      drive();
      pair_score = 14'(-4 * (value % 1000));
      pair_score_next = 14'(-3 * (value % 1000));
    end

    // random pairs, some back to back and some with gaps
    for (int n = 0; n < 200000; n++) begin
      drive();
      pair_valid = $urandom_range(3) != 0;
      pair_d0 = 11'($urandom);
      pair_level_a_sum = 12'($urandom_range(3060));
      random_levels();
      pair_score = 14'($urandom);
      pair_score_next = 14'($urandom);
    end

    // The pairs above left watches armed with no samples to follow, so the
    // jobs start from a reset.
    @(negedge clk);
    pair_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    dp_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    dp_rst_n = 1'b1;

    clear_jobs();
    margin_jobs();
    stop_jobs();
    end_jobs();
    round_jobs();
    both_jobs();
    run_jobs(0, job_count);
    $display("estimator_tb: %0d directed jobs, %0d levels", job_count, levels_seen);
    begin
      int first;
      first = job_count;
      random_jobs(MAX_JOBS - job_count);
      run_jobs(first, job_count);
    end

    // every rule of the missing level must have acted
    for (int i = 0; i < 5; i++) begin
      checks++;
      if (cover_take[i] == 0 || cover_unclear_far[i] == 0) begin
        fail($sformatf("d0 modulo 5 of %0d: %0d samples taken, %0d far unclear samples left", i,
                       cover_take[i], cover_unclear_far[i]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      checks++;
      if (cover_end[i] == 0) begin
        fail($sformatf("no watch ended at o = 279 with %0d samples taken", i));
      end
    end
    for (int k = 0; k < 3; k++) begin
      checks++;
      if (cover_edge_taken[k] == 0 || cover_edge_left[k] == 0) begin
        fail($sformatf("known level %0d: %0d samples one past the margin, %0d at it", k,
                       cover_edge_taken[k], cover_edge_left[k]));
      end
    end
    for (int count = 2; count <= 4; count++) begin
      for (int remainder = 0; remainder < count; remainder++) begin
        checks++;
        if (cover_round[count - 1][remainder] == 0) begin
          fail($sformatf("no level of %0d samples with a sum of %0d modulo %0d", count, remainder, count));
        end
      end
    end
    checks++;
    if (cover_stop_early == 0 || cover_after_stop == 0 || cover_kind[0] == 0 || cover_kind[1] == 0
        || cover_unarmed_far == 0 || cover_beams_armed < 4) begin
      fail($sformatf("stops %0d, samples after a stop %0d, LB %0d, LAB %0d, unarmed %0d, beams armed %0d",
                     cover_stop_early, cover_after_stop, cover_kind[0], cover_kind[1], cover_unarmed_far,
                     cover_beams_armed));
    end
    $display("estimator_tb: %0d jobs, %0d levels, %0d stopped at the fourth sample, ends at o = 279 %0d %0d %0d %0d %0d",
             job_count, levels_seen, cover_stop_early, cover_end[0], cover_end[1], cover_end[2],
             cover_end[3], cover_end[4]);
    $display("estimator_tb: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
