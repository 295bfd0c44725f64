// Estimator over the whole range of its dividers, random pairs, and the
// missing level measured in B's samples on several beams at once
`timescale 1ns / 1ps

module estimator_tb;

  localparam int LATENCY = 3;
  localparam int LEVEL_LATENCY = 5;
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

  // missing level reference, one watch a beam with two candidates
  function automatic logic inner(input int phase);
    return phase >= 1 && phase <= 3;
  endfunction

  function automatic logic is_clear(input int d0_mod_five, input int o);
    return inner(o % 5) && inner((d0_mod_five + o) % 5);
  endfunction

  function automatic int distance(input int first, input int second);
    return first > second ? first - second : second - first;
  endfunction

  function automatic int last_clear_index(input int d0_mod_five);
    int last;
    last = -1;
    for (int i = 0; i < WATCHED; i++) begin
      if (is_clear(d0_mod_five, 80 + i)) begin
        last = i;
      end
    end
    return last;
  endfunction

  localparam int FOUR = 0;
  localparam int KNOWN = 1;
  localparam int NEAR_LA = 2;
  localparam int CANDIDATE = 3;

  logic watch_armed [4];
  logic watch_is_ab [4];
  int   watch_job [4];
  int   watch_d0_mod_five [4];
  int   watch_la [4];
  int   watch_lk [4];
  int   watch_candidate [4][2];
  int   watch_votes [4][2];
  int   watch_sum [4][2];
  int   watch_count [4][2];
  int   watch_balance [4];
  int   watch_deviation [4];
  logic [1:0] watch_deviation_edge [4];
  int   watch_seen [4];
  logic watch_dropped [4][2];
  logic watch_replaced [4];
  logic watch_stopped_early [4];
  int   pair_job = -1;

  // Jobs of the directed tests may carry the level worked out by hand,
  // which the reference must give too.
  int         job_expect [MAX_JOBS];

  // rules seen to act, all of which must be seen by the end
  localparam int EDGE_FLOOR = 0;
  localparam int EDGE_LA = 1;
  localparam int EDGE_LK = 2;
  localparam int EDGE_AGREE = 3;
  localparam int EDGE_BALANCE = 4;
  localparam int EDGE_DEVIATION = 5;

  int   cover_far [5];
  int   cover_unclear_far [5];
  int   cover_edge [6][2];
  int   cover_outcome [4];
  int   cover_random_outcome [4];
  int   cover_end [4][4];
  int   cover_balance [3];
  int   cover_round [4];
  int   cover_kind [2];
  int   cover_move [3];
  int   cover_random_move [3];
  int   cover_rounding [2][3];
  int   cover_order [8];
  int   cover_power [7][2];
  int   cover_limited [2];
  int   cover_rounded_to_margin = 0;
  int   cover_wide_quotient = 0;
  int   cover_full_scale = 0;
  int   cover_replaced = 0;
  int   cover_kept = 0;
  int   cover_last_clear = 0;
  int   cover_after_stop = 0;
  int   cover_unarmed_far = 0;
  int   cover_beams_armed = 0;
  int   cover_back_to_back = 0;
  int   most_votes = 0;

  // the last candidate's mean at o = 279
  int   cover_candidate_balance [3];
  int   cover_third_round [2][3];
  int   cover_half_round [2][2];
  int   cover_candidate_full_scale [2];
  int   cover_candidate_refused [4];
  int   cover_candidate_no_votes = 0;
  int   cover_candidate_replaced = 0;
  int   cover_four_last_below = 0;

  // the two candidates of a beam
  int   cover_join [2];
  int   cover_join_both = 0;
  int   cover_agree_dead [2];
  int   cover_start [2][2];
  int   cover_restart [2];
  int   cover_drop [3];
  int   cover_drop_uneven = 0;
  int   cover_fourth [2];
  int   cover_fourth_beside_three = 0;
  int   cover_end_slot [2];
  int   cover_end_tie = 0;
  int   cover_end_fewer_votes = 0;
  logic random_phase = 1'b0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      watch_armed[b] = 1'b0;
      watch_stopped_early[b] = 1'b0;
    end
    for (int i = 0; i < 5; i++) begin
      cover_far[i] = 0;
      cover_unclear_far[i] = 0;
    end
    for (int i = 0; i < 6; i++) begin
      cover_edge[i][0] = 0;
      cover_edge[i][1] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      cover_balance[i] = 0;
      cover_move[i] = 0;
      cover_random_move[i] = 0;
      cover_candidate_balance[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      cover_outcome[i] = 0;
      cover_random_outcome[i] = 0;
      cover_candidate_refused[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      cover_candidate_full_scale[i] = 0;
      for (int j = 0; j < 3; j++) begin
        cover_third_round[i][j] = 0;
      end
      for (int j = 0; j < 2; j++) begin
        cover_half_round[i][j] = 0;
      end
    end
    for (int i = 0; i < 2; i++) begin
      cover_limited[i] = 0;
      for (int j = 0; j < 3; j++) begin
        cover_rounding[i][j] = 0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      cover_order[i] = 0;
    end
    for (int i = 0; i < 7; i++) begin
      cover_power[i][0] = 0;
      cover_power[i][1] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      cover_round[i] = 0;
      for (int j = 0; j < 4; j++) begin
        cover_end[i][j] = 0;
      end
    end
    cover_kind[0] = 0;
    cover_kind[1] = 0;
    for (int c = 0; c < 2; c++) begin
      cover_join[c] = 0;
      cover_agree_dead[c] = 0;
      cover_start[c][0] = 0;
      cover_start[c][1] = 0;
      cover_restart[c] = 0;
      cover_fourth[c] = 0;
      cover_end_slot[c] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      cover_drop[i] = 0;
    end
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
  logic      level_before = 1'b0;
  logic [1:0] level_beam_before = '0;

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

  // A run takes about 9.4 ms of simulated time, so a stuck job sequence
  // ends here as a failure.
  initial begin
    #30ms;
    fail("timed out");
    $display("estimator_tb: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  task automatic cover_edges(input int b, input int x);
    int la;
    int lk;
    int margin;
    la = watch_la[b];
    lk = watch_lk[b];
    margin = la / 8;

    // at a far margin only when the other two tests pass
    if (distance(x, la) > margin && distance(x, lk) > margin) begin
      if (x == 2 * margin || x == 2 * margin + 1) begin
        cover_edge[EDGE_FLOOR][x - 2 * margin]++;
      end
    end
    if (x > 2 * margin && distance(x, lk) > margin) begin
      if (distance(x, la) == margin || distance(x, la) == margin + 1) begin
        cover_edge[EDGE_LA][distance(x, la) - margin]++;
      end
    end
    if (x > 2 * margin && distance(x, la) > margin) begin
      if (distance(x, lk) == margin || distance(x, lk) == margin + 1) begin
        cover_edge[EDGE_LK][distance(x, lk) - margin]++;
      end
    end
    if (distance(x, lk) == 3 * margin || distance(x, lk) == 3 * margin + 1) begin
      cover_edge[EDGE_BALANCE][distance(x, lk) - 3 * margin]++;
    end
  endtask

  // LA set off by 2 x |deviation| / 2^k, 2^k the smallest power of two
  // at or above -balance, rounded with halves up and at most m
  task automatic moved_level(input int b, output int value);
    int margin;
    int order;
    int size;
    int whole;
    int part;
    int rounded;
    int step;
    int sign;
    margin = watch_la[b] / 8;
    order = 0;
    while ((1 << order) < -watch_balance[b]) begin
      order++;
    end
    size = 2 * distance(watch_deviation[b], 0);
    whole = size >> order;
    part = size - (whole << order);
    rounded = 2 * part >= (1 << order) ? whole + 1 : whole;
    step = rounded > margin ? margin : rounded;
    sign = watch_deviation[b] < 0 ? 1 : 0;
    value = watch_la[b] + (sign == 1 ? -step : step);
    value = value > 255 ? 255 : value;

    cover_move[step == 0 ? 0 : 1 + sign]++;
    if (random_phase) begin
      cover_random_move[step == 0 ? 0 : 1 + sign]++;
    end
    if (part != 0 && step > 0 && step < margin) begin
      cover_rounding[sign][2 * part < (1 << order) ? 0 : 2 * part == (1 << order) ? 1 : 2]++;
    end
    if (step > 0) begin
      cover_order[order]++;
      if (-watch_balance[b] == 1 << order) begin
        cover_power[order][0]++;
      end
      if (-watch_balance[b] == (1 << (order - 1)) + 1) begin
        cover_power[order][1]++;
      end
    end
    if (rounded > margin && margin > 0) begin
      cover_limited[sign]++;
    end
    if (whole == margin - 1 && rounded == margin && margin > 0) begin
      cover_rounded_to_margin++;
    end
    if (rounded >= 32 && margin > 0) begin
      cover_wide_quotient++;
    end
    if (watch_la[b] + step > 255 && sign == 0) begin
      cover_full_scale++;
    end
    for (int k = 0; k < 2; k++) begin
      cover_edge[EDGE_DEVIATION][k] += int'(watch_deviation_edge[b][k]);
    end
  endtask

  task automatic watch_step();
    int b;
    int x;
    int margin;
    int outcome;
    int value;
    logic far;
    logic clear;
    logic ended;
    b = int'(watch_beam);
    x = int'(watch_value);
    if (!watch_armed[b]) begin
      if (inner(int'(watch_phase)) && x > 40) begin
        cover_unarmed_far++;
      end
      return;
    end
    margin = watch_la[b] / 8;
    far = x > 2 * margin && distance(x, watch_la[b]) > margin && distance(x, watch_lk[b]) > margin;
    clear = inner(int'(watch_phase)) && inner((int'(watch_phase) + watch_d0_mod_five[b]) % 5);
    ended = 1'b0;
    if (!clear && far) begin
      cover_unclear_far[watch_d0_mod_five[b]]++;
    end

    // balance and vote
    if (clear) begin
      cover_edges(b, x);
      watch_balance[b] += distance(x, watch_lk[b]) <= 3 * margin ? 1 : -1;
      if (distance(x, watch_la[b]) <= margin) begin
        watch_deviation[b] += x - watch_la[b];
      end
      if (margin > 0 && (distance(x, watch_la[b]) == margin || distance(x, watch_la[b]) == margin + 1)) begin
        watch_deviation_edge[b][distance(x, watch_la[b]) - margin] = 1'b1;
      end
    end
    // A far sample joins the first candidate with votes that it agrees
    // with, else starts a candidate in the first slot without votes, else
    // takes a vote from each. A slot without votes keeps its center, sum
    // and count until a new candidate starts there.
    if (clear && far) begin
      int joined;
      int empty;
      logic [1:0] agree;
      logic [1:0] live;
      cover_far[watch_d0_mod_five[b]]++;
      joined = -1;
      for (int c = 0; c < 2; c++) begin
        live[c] = watch_votes[b][c] > 0;
        agree[c] = distance(x, watch_candidate[b][c]) <= 2 * margin;
        if (live[c] && (distance(x, watch_candidate[b][c]) == 2 * margin
                        || distance(x, watch_candidate[b][c]) == 2 * margin + 1)) begin
          cover_edge[EDGE_AGREE][distance(x, watch_candidate[b][c]) - 2 * margin]++;
        end
        if (joined < 0 && live[c] && agree[c]) begin
          joined = c;
        end
      end
      empty = !live[0] ? 0 : !live[1] ? 1 : -1;
      if (joined < 0) begin
        for (int c = 0; c < 2; c++) begin
          cover_agree_dead[c] += int'(!live[c] && watch_count[b][c] > 0 && agree[c]);
        end
      end

      if (joined >= 0) begin
        cover_join[joined]++;
        cover_join_both += int'(live[0] && live[1] && agree[0] && agree[1]);
        watch_votes[b][joined]++;
        watch_sum[b][joined] += x;
        watch_count[b][joined]++;
        if (watch_dropped[b][joined]) begin
          cover_kept++;
        end
        if (watch_count[b][joined] == 4) begin
          ended = 1'b1;
          outcome = FOUR;
          value = rounded_mean(watch_sum[b][joined], 4);
          cover_round[watch_sum[b][joined] % 4]++;
          cover_fourth[joined]++;
          cover_fourth_beside_three += int'(joined == 1 && watch_count[b][0] == 3);
          if (watch_seen[b] == last_clear_index(watch_d0_mod_five[b])) begin
            cover_last_clear++;
            cover_four_last_below += int'(watch_balance[b] < -4);
          end
        end
      end else if (empty >= 0) begin
        cover_start[empty][int'(live[1 - empty])]++;
        if (watch_count[b][empty] > 0) begin
          cover_replaced++;
          cover_restart[empty]++;
        end
        watch_replaced[b] |= watch_count[b][empty] >= 2;
        watch_candidate[b][empty] = x;
        watch_votes[b][empty] = 1;
        watch_sum[b][empty] = x;
        watch_count[b][empty] = 1;
        watch_dropped[b][empty] = 1'b0;
      end else begin
        cover_drop[int'(watch_votes[b][0] == 1) + int'(watch_votes[b][1] == 1)]++;
        cover_drop_uneven += int'(watch_votes[b][0] != watch_votes[b][1]);
        for (int c = 0; c < 2; c++) begin
          watch_votes[b][c]--;
          watch_dropped[b][c] = 1'b1;
        end
      end
      for (int c = 0; c < 2; c++) begin
        most_votes = watch_votes[b][c] > most_votes ? watch_votes[b][c] : most_votes;
      end
    end

    // The end of the window. At -4 or below the candidate with more
    // samples (the first on a tie), which keeps its sum and count with no
    // votes left, is the level when it holds two or more samples and at
    // least half of -balance. Otherwise the level is LK from -4 up and LA
    // moved by the deviation below.
    if (!ended && watch_last) begin
      int slot;
      int count;
      int sum;
      ended = 1'b1;
      slot = watch_count[b][1] > watch_count[b][0] ? 1 : 0;
      count = watch_count[b][slot];
      sum = watch_sum[b][slot];
      if (watch_balance[b] <= -4 && count >= 2 && 2 * count >= -watch_balance[b]) begin
        outcome = CANDIDATE;
        value = rounded_mean(sum, count);
        if (watch_balance[b] >= -6) begin
          cover_candidate_balance[-4 - watch_balance[b]]++;
        end
        if (count == 3) begin
          cover_third_round[value >= 170 ? 1 : 0][sum % 3]++;
        end else begin
          cover_half_round[value >= 170 ? 1 : 0][sum % 2]++;
        end
        cover_candidate_full_scale[count - 2] += int'(value == 255);
        cover_candidate_no_votes += int'(watch_votes[b][slot] == 0);

        // the choice of slot must matter: the other's mean differs
        if (watch_count[b][1 - slot] > 0 && rounded_mean(watch_sum[b][1 - slot], watch_count[b][1 - slot]) != value) begin
          cover_end_slot[slot]++;
          cover_end_tie += int'(watch_count[b][0] == watch_count[b][1]);
          cover_end_fewer_votes += int'((watch_votes[b][1] > watch_votes[b][0]) != (slot == 1));
        end
      end else if (watch_balance[b] >= -4) begin
        outcome = KNOWN;
        value = watch_lk[b];
        cover_candidate_refused[3] += int'(count >= 2 && watch_balance[b] == -3);
      end else begin
        outcome = NEAR_LA;
        moved_level(b, value);
        cover_candidate_refused[0] += int'(2 * count == -watch_balance[b] - 1);
        cover_candidate_refused[1] += int'(count == 2);
        cover_candidate_replaced += int'(count == 1 && watch_replaced[b]);
      end
      cover_candidate_refused[2] += int'(count == 1 && watch_balance[b] <= -4);
      cover_end[count][outcome]++;
      if (watch_balance[b] >= -6 && watch_balance[b] <= -4) begin
        cover_balance[-4 - watch_balance[b]]++;
      end
    end
    watch_seen[b]++;

    if (ended) begin
      int slot;
      slot = cycle % 8;
      level_expected_valid[slot] = 1'b1;
      level_expected_beam[slot] = 2'(b);
      level_expected_is_ab[slot] = watch_is_ab[b];
      level_expected_value[slot] = 8'(value);
      cover_kind[watch_is_ab[b]]++;
      cover_outcome[outcome]++;
      if (random_phase) begin
        cover_random_outcome[outcome]++;
      end
      if (watch_job[b] >= 0 && job_expect[watch_job[b]] >= 0 && job_expect[watch_job[b]] != value) begin
        fail($sformatf("reference gives %0d for job %0d, worked out %0d", value, watch_job[b],
                       job_expect[watch_job[b]]));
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
        if (level_before && level_beam_before != level_beam) begin
          cover_back_to_back++;
        end
      end
    end
    level_before = level_valid === 1'b1;
    level_beam_before = level_beam;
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
        watch_job[b] = pair_job;
        watch_d0_mod_five[b] = int'(pair_d0) % 5;
        watch_la[b] = level_a(int'(pair_level_a_sum));
        watch_lk[b] = pair_level_ab_count == 0
                    ? rounded_mean(int'(pair_level_b_sum), int'(pair_level_b_count))
                    : rounded_mean(int'(pair_level_ab_sum), int'(pair_level_ab_count));
        for (int c = 0; c < 2; c++) begin
          watch_candidate[b][c] = 0;
          watch_votes[b][c] = 0;
          watch_sum[b][c] = 0;
          watch_count[b][c] = 0;
          watch_dropped[b][c] = 1'b0;
        end
        watch_balance[b] = 0;
        watch_deviation[b] = 0;
        watch_deviation_edge[b] = '0;
        watch_seen[b] = 0;
        watch_replaced[b] = 1'b0;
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
  int         job_skip [MAX_JOBS];
  logic [7:0] job_value [MAX_JOBS][WATCHED];
  logic       job_fixed [MAX_JOBS][WATCHED];

  function automatic int clamp(input int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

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
    job_skip[id] = -1;
    job_expect[id] = -1;
    for (int i = 0; i < WATCHED; i++) begin
      int pick;
      pick = $urandom_range(2);
      job_value[id][i] = 8'(pick == 0 ? 0 : pick == 1 ? la : lk);
      job_fixed[id][i] = 1'b0;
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

  task automatic put(input int id, input int n, input int value);
    int i;
    i = clear_position(id, n);
    job_value[id][i] = 8'(value);
    job_fixed[id][i] = 1'b1;
  endtask

  // B on and off by chip, and A by its own chips at r = d0 + o
  function automatic void signal_fill(input int id, input int lb, input int lab, input int noise);
    logic b_first [20];
    logic a_first [112];
    for (int j = 0; j < 20; j++) begin
      b_first[j] = 1'($urandom);
    end
    for (int j = 0; j < 112; j++) begin
      a_first[j] = 1'($urandom);
    end
    for (int i = 0; i < WATCHED; i++) begin
      int r;
      int level;
      logic b_on;
      logic a_on;
      r = job_d0[id] + 80 + i;
      b_on = ((i % 10) < 5) == b_first[i / 10];
      a_on = r < 1200 && (((r - 80) % 10) < 5) == a_first[(r - 80) / 10];
      level = b_on ? (a_on ? lab : lb) : (a_on ? job_la[id] : 0);
      if (noise > 0) begin
        level = level == 0 ? int'($urandom_range(noise)) : level + int'($urandom_range(2 * noise)) - noise;
      end
      if (!is_clear(job_d0[id] % 5, 80 + i) && $urandom_range(1) == 1) begin
        level = $urandom_range(255);
      end
      job_value[id][i] = 8'(clamp(level));
    end
  endfunction

  function automatic int signal_job(input int kind, input int la, input int lb, input int lab,
                                    input int d0_mod_five, input int noise);
    int id;
    id = new_job(kind, la, kind == 0 ? lab : lb, d0_mod_five);
    job_other[id] = lab;
    signal_fill(id, lb, lab, noise);
    return id;
  endfunction

  function automatic int clear_samples_at(input int id, input int value);
    int count;
    count = 0;
    for (int i = 0; i < WATCHED; i++) begin
      count += int'(is_clear(job_d0[id] % 5, 80 + i) && int'(job_value[id][i]) == value);
    end
    return count;
  endfunction

  // Fills every clear sample not yet put with LK or 0, so that the balance
  // ends at target. LK must lie more than 3m above 0.
  task automatic fill_balance(input int id, input int target);
    int margin;
    int balance;
    int free;
    int up;
    margin = job_la[id] / 8;
    balance = 0;
    free = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (is_clear(job_d0[id] % 5, 80 + i) && i != job_skip[id]) begin
        if (job_fixed[id][i]) begin
          balance += distance(int'(job_value[id][i]), job_lk[id]) <= 3 * margin ? 1 : -1;
        end else begin
          free++;
        end
      end
    end
    if ((target - balance + free) % 2 != 0 || target - balance + free < 0 || target - balance > free
        || job_lk[id] <= 3 * margin) begin
      fail($sformatf("job %0d cannot end its balance at %0d", id, target));
    end
    up = (target - balance + free) / 2;
    for (int i = 0; i < WATCHED; i++) begin
      if (is_clear(job_d0[id] % 5, 80 + i) && !job_fixed[id][i]) begin
        job_value[id][i] = 8'(up > 0 ? job_lk[id] : 0);
        up -= i != job_skip[id] ? 1 : 0;
      end else if (!is_clear(job_d0[id] % 5, 80 + i)) begin
        job_value[id][i] = 8'($urandom_range(255));
      end
    end
  endtask

  // Every value from low to high far from 0, LA and LK with a sample to
  // spare, and more than 2m + 1 from avoid
  function automatic logic far_value_fits(input int la, input int lk, input int avoid, input int low, input int high);
    int margin;
    logic fits;
    margin = la / 8;
    fits = 1'b1;
    for (int u = low; u <= high; u++) begin
      if (u < 0 || u > 255 || u <= 2 * margin + 1 || distance(u, la) <= margin + 1
          || distance(u, lk) <= margin + 1 || (avoid >= 0 && distance(u, avoid) <= 2 * margin + 1)) begin
        fits = 1'b0;
      end
    end
    return fits;
  endfunction

  // A value v whose neighbours v + low to v + high all fit as above. The
  // one farthest from all of them, or -1.
  function automatic int far_value(input int la, input int lk, input int avoid, input int low, input int high);
    int best;
    int best_gap;
    best = -1;
    best_gap = -1;
    for (int v = 0; v < 256; v++) begin
      logic fits;
      int gap;
      fits = far_value_fits(la, lk, avoid, v + low, v + high);
      gap = v;
      gap = distance(v, la) < gap ? distance(v, la) : gap;
      gap = distance(v, lk) < gap ? distance(v, lk) : gap;
      if (fits && gap > best_gap) begin
        best = v;
        best_gap = gap;
      end
    end
    return best;
  endfunction

  // Clear samples for each d0 modulo 5: every unclear sample lies far
  // from the known levels, and four clear ones near the end agree.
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
        put(id, count - 5, 150);
        put(id, count - 4, 152);
        put(id, count - 3, 155);
        put(id, count - 2, 151);
        job_expect[id] = 152;
      end
    end
  endtask

  // A value v more than 2m + 1 from first and second, far from 0, LA and
  // LK with a sample to spare, or -1.
  function automatic int apart_value(input int la, input int lk, input int first, input int second);
    int margin;
    int found;
    logic fits;
    margin = la / 8;
    found = -1;
    for (int v = 255; v >= 0; v--) begin
      fits = v > 2 * margin + 1 && distance(v, la) > margin + 1 && distance(v, lk) > margin + 1
          && distance(v, first) > 2 * margin + 1 && distance(v, second) > 2 * margin + 1;
      found = fits ? v : found;
    end
    return found;
  endfunction

  // One sample x at a far margin or one past it, then f - spread, a far
  // sample g that agrees with neither x nor f - spread, and f, f, f and
  // f + spread. A far x and f - spread are two candidates, g takes a vote
  // from each, and the level is the mean of the last four. Otherwise
  // f - spread and f, f, f make the level and g is a second candidate.
  task automatic margin_jobs();
    int config_la [8];
    int config_lk [8];
    config_la = '{64, 71, 7, 255, 200, 96, 150, 40};
    config_lk = '{200, 20, 100, 120, 60, 255, 3, 150};
    for (int c = 0; c < 8; c++) begin
      int la;
      int lk;
      int margin;
      la = config_la[c];
      lk = config_lk[c];
      margin = la / 8;
      for (int k = 0; k < 3; k++) begin
        for (int step = 0; step < 4; step++) begin
          int known;
          int x;
          int f;
          int g;
          int spread;
          int id;
          logic clean;
          known = k == 0 ? 0 : k == 1 ? la : lk;
          if (k == 0) begin
            x = 2 * margin + (step < 2 ? step : step - 2);
          end else begin
            x = known + (step == 0 ? -margin - 1 : step == 1 ? -margin : step == 2 ? margin : margin + 1);
          end

          // the other two tests must pass with room to spare
          clean = x >= 0 && x <= 255;
          clean &= k == 0 || x > 2 * margin + 1;
          clean &= k == 1 || distance(x, la) > margin + 1;
          clean &= k == 2 || distance(x, lk) > margin + 1;
          spread = margin >= 2 ? 3 : 0;
          f = far_value(la, lk, x, -spread, spread);
          g = f >= 0 ? apart_value(la, lk, x, f - spread) : -1;

          // the farthest f may leave no room for g
          for (int v = 0; v < 256 && clean && g < 0; v++) begin
            if (far_value_fits(la, lk, x, v - spread, v + spread)) begin
              f = v;
              g = apart_value(la, lk, x, v - spread);
            end
          end
          if (clean && g < 0) begin
            fail($sformatf("no far values beside %0d for LA %0d and LK %0d", x, la, lk));
          end
          if (clean && g >= 0) begin
            logic one_past;
            one_past = k == 0 ? step % 2 == 1 : step == 0 || step == 3;
            id = new_job((c + k + step) % 2, la, lk, (c + step) % 5);
            put(id, 3, x);
            put(id, 20, f - spread);
            put(id, 21, g);
            put(id, 22, f);
            put(id, 23, f);
            put(id, 24, f);
            put(id, 25, f + spread);
            job_expect[id] = one_past ? (4 * f + spread + 2) / 4 : (4 * f - spread + 2) / 4;
          end
        end
      end
    end
  endtask

  // A candidate c, then c +- 2m (agrees) or c +- (2m + 1) (a second
  // candidate), then c four times.
  task automatic agree_jobs();
    int config_la [5];
    int config_lk [5];
    config_la = '{64, 40, 7, 16, 100};
    config_lk = '{200, 150, 100, 200, 250};
    for (int c = 0; c < 5; c++) begin
      int margin;
      int center;
      margin = config_la[c] / 8;
      center = far_value(config_la[c], config_lk[c], -1, -2 * margin - 1, 2 * margin + 1);
      if (center < 0) begin
        fail($sformatf("no candidate for LA %0d and LK %0d", config_la[c], config_lk[c]));
      end
      for (int step = 0; step < 4; step++) begin
        int id;
        int y;
        y = center + (step == 0 ? -2 * margin - 1 : step == 1 ? -2 * margin : step == 2 ? 2 * margin : 2 * margin + 1);
        id = new_job((c + step) % 2, config_la[c], config_lk[c], (2 * c + step) % 5);
        put(id, 3, center);
        put(id, 6, y);
        for (int n = 0; n < 4; n++) begin
          put(id, 9 + 3 * n, center);
        end
        job_expect[id] = step == 1 || step == 2 ? (3 * center + y + 2) / 4 : center;
      end

      // The candidate stays at its first sample, so c + 4m starts a second
      // one after c + 2m has agreed.
      center = far_value(config_la[c], config_lk[c], -1, -1, 4 * margin + 1);
      if (margin > 0 && center >= 0) begin
        int id;
        id = new_job(c % 2, config_la[c], config_lk[c], c % 5);
        put(id, 3, center);
        put(id, 6, center + 2 * margin);
        put(id, 9, center + 4 * margin);
        put(id, 12, center);
        put(id, 15, center);
        job_expect[id] = (4 * center + 2 * margin + 2) / 4;
      end
    end
  endtask

  // lone noise samples, second candidates and candidates that lose their
  // votes
  task automatic vote_jobs();
    int id;
    for (int d0_mod_five = 0; d0_mod_five < 5; d0_mod_five++) begin

      // A alone at 62 through noise, then both on at 200 (LA 54, LB 156),
      // which takes the second slot
      id = signal_job(1, 54, 156, 200, d0_mod_five, 0);
      do begin
        job_d0[id] = 5 * int'($urandom_range(100, 1)) + d0_mod_five;
        signal_fill(id, 156, 200, 0);
      end while (clear_samples_at(id, 200) < 6);
      put(id, 0, 62);
      job_expect[id] = 200;

      // a first candidate of two, and a second beside it that reaches
      // four first (200, 200, 205, 203)
      id = new_job(d0_mod_five % 2, 64, 30, d0_mod_five);
      put(id, 2, 100);
      put(id, 4, 102);
      put(id, 6, 200);
      put(id, 8, 200);
      put(id, 10, 205);
      put(id, 12, 203);
      put(id, 14, 207);
      put(id, 16, 201);
      job_expect[id] = 202;

      // a second candidate between the samples of the first
      id = new_job(1 - d0_mod_five % 2, 64, 30, d0_mod_five);
      put(id, 2, 100);
      put(id, 4, 102);
      put(id, 6, 200);
      put(id, 8, 104);
      put(id, 10, 200);
      put(id, 12, 98);
      job_expect[id] = 101;

      // Two candidates of three lose every vote to 160, 165 and 163, one
      // from each at a time, and then 167, 160, 165 and 163 fill the first
      // slot.
      id = new_job(d0_mod_five % 2, 64, 240, d0_mod_five);
      put(id, 1, 100);
      put(id, 2, 101);
      put(id, 3, 102);
      put(id, 5, 200);
      put(id, 6, 200);
      put(id, 7, 200);
      put(id, 9, 160);
      put(id, 10, 165);
      put(id, 11, 163);
      put(id, 12, 167);
      put(id, 13, 160);
      put(id, 14, 165);
      put(id, 15, 163);
      job_expect[id] = 164;
    end
  endtask

  // four agreeing samples and more after them, and four ending on the
  // last clear sample of the window
  task automatic stop_jobs();
    int values [6];
    values = '{100, 103, 110, 104, 130, 140};
    for (int d0_mod_five = 0; d0_mod_five < 5; d0_mod_five++) begin
      int id;
      int count;
      id = new_job(d0_mod_five % 2, 60, 180, d0_mod_five);
      for (int n = 0; n < 6; n++) begin
        put(id, 2 + 7 * n, values[n] + d0_mod_five);
      end
      job_expect[id] = 104 + d0_mod_five;

      id = new_job(1 - d0_mod_five % 2, 60, 180, d0_mod_five);
      count = clear_count(id);
      for (int n = 0; n < 4; n++) begin
        put(id, count - 4 + n, values[n] + d0_mod_five);
      end
      job_expect[id] = 104 + d0_mod_five;
    end
  endtask

  // The balance decides at o = 279, with 0 to 3 agreeing samples taken
  // (100, 103 and 106). Two at -4 and three at -4 to -6 are every sample
  // off LK, so their mean is the level. The detector sends every sample,
  // so a balance over all of them is even. Withholding one clear sample
  // lets it end at -5 and -3.
  task automatic balance_jobs();
    int targets [4];
    targets = '{-4, -6, -5, -3};
    for (int d0_mod_five = 0; d0_mod_five < 5; d0_mod_five++) begin
      for (int t = 0; t < 4; t++) begin
        for (int taken = 0; taken < 4; taken++) begin
          int id;
          id = new_job((t + taken) % 2, 64, 150 + taken, d0_mod_five);
          if (targets[t] % 2 != 0) begin
            job_skip[id] = clear_position(id, 5 + taken);
          end
          for (int n = 0; n < taken; n++) begin
            put(id, 10 + 5 * n, 100 + 3 * n);
          end
          fill_balance(id, targets[t]);
          if (taken >= 2 && targets[t] <= -4 && 2 * taken >= -targets[t]) begin
            job_expect[id] = taken == 2 ? 102 : 103;
          end else begin
            job_expect[id] = targets[t] >= -4 ? 150 + taken : 64;
          end
        end
      end
    end
  endtask

  // one sample exactly 3m or 3m + 1 from LK, with the balance ending at
  // -4 when it counts up and at -6 when it counts down
  task automatic balance_edge_jobs();
    int config_la [5];
    int config_lk [5];
    config_la = '{64, 40, 100, 7, 30};
    config_lk = '{200, 120, 60, 100, 250};
    for (int c = 0; c < 5; c++) begin
      int margin;
      margin = config_la[c] / 8;
      for (int step = 0; step < 4; step++) begin
        int x;
        int id;
        logic up;
        x = config_lk[c] + (step == 0 ? -3 * margin - 1 : step == 1 ? -3 * margin : step == 2 ? 3 * margin : 3 * margin + 1);
        up = step == 1 || step == 2;
        if (x >= 0 && x <= 255) begin
          id = new_job(step % 2, config_la[c], config_lk[c], (c + step) % 5);
          put(id, 7, x);
          fill_balance(id, up ? -4 : -6);
          job_expect[id] = up ? config_lk[c] : config_la[c];

          // 97 lies 3 from LA 100, which moves it by 6 / 8 rounded to 1
          if (x == 97 && config_la[c] == 100) begin
            job_expect[id] = 99;
          end
        end
      end
    end
  endtask

  // Both on near A alone and no far sample, below A alone (LA 56, LB 105,
  // both on at 50) and above it (LA 59, LB 110, both on at 64). B is on in
  // half the clear samples, so with n of them both on the balance ends at
  // -2n and the deviation is n times the offset. The signal is drawn until
  // n is the one whose level was worked out for that d0 modulo 5. A's data
  // must lie under the window, so d0 is kept small here.
  task automatic near_a_jobs();
    int config_la [2];
    int config_lb [2];
    int config_lab [2];
    int both_on [10];
    int level [10];
    config_la = '{56, 59};
    config_lb = '{105, 110};
    config_lab = '{50, 64};

    // Below 288 / 64, 216 / 64, 144 / 32, 96 / 16 and 240 / 64, then
    // above 330 / 128, 240 / 64, 130 / 32, 80 / 16 and 160 / 32. A chip of
    // B gives three clear samples under one chip of A for d0 modulo 5 of 0
    // and two for 1 and 4, so n is a multiple of that.
    both_on = '{24, 18, 12, 8, 20, 33, 24, 13, 8, 16};
    level = '{51, 53, 51, 50, 52, 62, 63, 63, 64, 64};
    for (int c = 0; c < 2; c++) begin
      for (int d0_mod_five = 0; d0_mod_five < 5; d0_mod_five++) begin
        int id;
        int tries;
        id = signal_job(1, config_la[c], config_lb[c], config_lab[c], d0_mod_five, 0);
        tries = 0;
        do begin
          job_d0[id] = 5 * int'($urandom_range(100, 1)) + d0_mod_five;
          signal_fill(id, config_lb[c], config_lab[c], 0);
          tries++;
        end while (tries < 2000 && clear_samples_at(id, config_lab[c]) != both_on[5 * c + d0_mod_five]);
        if (tries == 2000) begin
          fail($sformatf("no signal with %0d samples both on for d0 modulo 5 of %0d", both_on[5 * c + d0_mod_five],
                         d0_mod_five));
        end
        job_expect[id] = level[5 * c + d0_mod_five];
      end
    end
  endtask

  // A job that ends at o = 279 with the balance at target, near_values
  // put near LA and the level worked out by hand. The rest read LK
  // or 0, which lie more than m from LA. Balances below -36 need the 120
  // clear samples of d0 modulo 5 of 0.
  int near_values [$];

  task automatic moved_job(input int la, input int lk, input int target, input int level);
    int id;
    id = new_job(job_count % 2, la, lk, target < -36 ? 0 : job_count % 5);
    if (target % 2 != 0) begin
      job_skip[id] = clear_position(id, 30);
    end
    foreach (near_values[n]) begin
      put(id, 3 + 2 * n, near_values[n]);
    end
    fill_balance(id, target);
    job_expect[id] = level;
  endtask

  // Same deviation n times over.
  task automatic repeat_near(input int value, input int count);
    near_values = {};
    repeat (count) begin
      near_values.push_back(value);
    end
  endtask

  // the step's rounding, the power of two, the limit at m and LA + step at 255
  task automatic deviation_jobs();
    int id;

    // Halves up either way, and below and above a half (LA 64, m 8,
    // balance -6 and -5, 2^k 8): the step is the deviation's size / 4.
    near_values = '{66};
    moved_job(64, 200, -6, 65);
    near_values = '{62};
    moved_job(64, 200, -6, 63);
    near_values = '{67, 67};
    moved_job(64, 200, -6, 66);
    near_values = '{61, 61};
    moved_job(64, 200, -6, 62);
    near_values = '{66, 67};
    moved_job(64, 200, -6, 65);
    near_values = '{62, 61};
    moved_job(64, 200, -6, 63);
    near_values = '{67, 68};
    moved_job(64, 200, -6, 66);
    near_values = '{61, 60};
    moved_job(64, 200, -6, 62);
    near_values = '{65};
    moved_job(64, 200, -6, 64);
    near_values = '{63};
    moved_job(64, 200, -6, 64);
    near_values = '{67};
    moved_job(64, 200, -5, 65);
    near_values = '{61};
    moved_job(64, 200, -5, 63);
    near_values = '{67, 70};
    moved_job(64, 200, -5, 66);
    near_values = '{61, 58};
    moved_job(64, 200, -5, 62);

    // -balance at a power of two and one above it (LA 64, m 8): 24 / 8
    // against 24 / 16, 40 / 16 against 40 / 32, 80 / 32 against 80 / 64,
    // 96 / 64 against 96 / 128
    repeat_near(68, 3);
    moved_job(64, 200, -8, 67);
    moved_job(64, 200, -9, 66);
    repeat_near(68, 5);
    moved_job(64, 200, -16, 67);
    moved_job(64, 200, -17, 65);
    repeat_near(60, 10);
    moved_job(64, 200, -32, 61);
    moved_job(64, 200, -33, 63);
    repeat_near(68, 12);
    moved_job(64, 200, -64, 66);
    moved_job(64, 200, -65, 65);

    // the specification's example: twelve both-on samples at 50 under LA 56
    repeat_near(50, 12);
    moved_job(56, 105, -24, 51);

    // At most m, from both sides of it (LA 64, m 8, 2^k 8): 29 / 4 gives 7,
    // 30 / 4 rounds up to m and 34 / 4 stops there.
    near_values = '{72, 72, 72, 69};
    moved_job(64, 200, -6, 71);
    near_values = '{72, 72, 72, 70};
    moved_job(64, 200, -6, 72);
    near_values = '{72, 72, 72, 72, 66};
    moved_job(64, 200, -6, 72);
    near_values = '{56, 56, 56, 59};
    moved_job(64, 200, -6, 57);
    near_values = '{56, 56, 56, 58};
    moved_job(64, 200, -6, 56);
    near_values = '{56, 56, 56, 56, 62};
    moved_job(64, 200, -6, 56);
    repeat_near(72, 12);
    moved_job(64, 200, -6, 72);

    // m 31 (LA 250, 2^k 8): steps of 15, 23, 30, 30.5 rounded to 31 and 77.5
    near_values = '{220, 220};
    moved_job(250, 120, -6, 235);
    near_values = '{220, 220, 220, 247};
    moved_job(250, 120, -6, 227);
    near_values = '{220, 220, 220, 220};
    moved_job(250, 120, -6, 220);
    near_values = '{219, 219, 220, 220};
    moved_job(250, 120, -6, 219);
    repeat_near(219, 10);
    moved_job(250, 120, -6, 219);

    // LA + step at full scale: 255 exactly, then 256, 263 and 270 held at 255
    near_values = '{255, 255, 255, 253};
    moved_job(250, 120, -6, 255);
    repeat_near(255, 4);
    moved_job(250, 120, -6, 255);
    repeat_near(255, 5);
    moved_job(250, 120, -6, 255);
    repeat_near(255, 10);
    moved_job(250, 120, -6, 255);
    repeat_near(255, 8);
    moved_job(240, 100, -6, 255);
    repeat_near(255, 6);
    moved_job(254, 120, -6, 255);
    repeat_near(255, 4);
    moved_job(255, 120, -6, 255);
    near_values = '{240, 240};
    moved_job(255, 120, -6, 247);

    // The largest deviations, every clear sample at LA - m (LA 255, 120
    // clear samples, 7,440 / 128) and two thirds of them with the rest at
    // LK (4,960 / 64).
    for (int part = 0; part < 2; part++) begin
      id = new_job(part, 255, 120, 0);
      for (int n = 0; n < 120; n++) begin
        put(id, n, part == 1 && n % 3 == 2 ? 120 : 224);
      end
      job_expect[id] = 224;
    end

    // A sample exactly m from LA counts and one at m + 1 does not (then
    // it is far and a lone candidate).
    near_values = '{66, 66, 72};
    moved_job(64, 200, -6, 67);
    near_values = '{66, 66, 73};
    moved_job(64, 200, -6, 65);
    near_values = '{66, 66, 56};
    moved_job(64, 200, -6, 63);
    near_values = '{66, 66, 55};
    moved_job(64, 200, -6, 65);
    near_values = '{112, 112};
    moved_job(100, 40, -6, 106);
    near_values = '{112, 113};
    moved_job(100, 40, -6, 103);
    near_values = '{88, 88};
    moved_job(100, 40, -6, 94);
    near_values = '{88, 87};
    moved_job(100, 40, -6, 97);
    near_values = '{18, 18, 18};
    moved_job(16, 100, -6, 18);
    near_values = '{18, 18, 19};
    moved_job(16, 100, -6, 17);

    // Noisy A alone beside six both-on samples at 50 (LA 56, LB 105, m 7,
    // balance -12, 2^k 16). Noise that cancels leaves 72 / 16, so 51.
    // Noise of +8 in all gives 56 / 16, so 52, and 64 lies 8 from LA, so
    // it is left out.
    near_values = '{50, 57, 50, 55, 50, 58, 50, 54, 50, 56, 50, 56};
    moved_job(56, 105, -12, 51);
    near_values = '{50, 58, 50, 58, 50, 57, 50, 55, 50, 59, 50, 57, 64};
    moved_job(56, 105, -12, 52);
    for (int d0_mod_five = 0; d0_mod_five < 5; d0_mod_five++) begin
      id = signal_job(1, 56, 105, 50, d0_mod_five, 1 + d0_mod_five % 3);
      do begin
        job_d0[id] = 5 * int'($urandom_range(100, 1)) + d0_mod_five;
        signal_fill(id, 105, 50, 1 + d0_mod_five % 3);
      end while (clear_samples_at(id, 50) < 3);
    end
  endtask

  // A reply pair with pulses on whole samples and no noise, A's last bits
  // and B's first 20 bits from their messages. Every watched sample reads
  // the level of its chips.
  function automatic int message_job(input int beam, input int kind, input int la, input int lb, input int lab,
                                     input int d0, input logic [111:0] message_a, input logic [111:0] message_b);
    int id;
    id = new_job(kind, la, kind == 0 ? lab : lb, d0 % 5);
    job_beam[id] = beam;
    job_d0[id] = d0;
    job_other[id] = lab;
    for (int i = 0; i < WATCHED; i++) begin
      int r;
      logic b_on;
      logic a_on;
      r = d0 + 80 + i;
      b_on = ((i % 10) < 5) == message_b[111 - i / 10];
      a_on = r < 1200 && (((r - 80) % 10) < 5) == message_a[111 - (r - 80) / 10];
      job_value[id][i] = 8'(b_on ? (a_on ? lab : lb) : (a_on ? la : 0));
    end
    return id;
  endfunction

  // the clear positions o that read value, and the balance they end at
  function automatic string clear_positions_at(input int id, input int value);
    string text;
    text = "";
    for (int i = 0; i < WATCHED; i++) begin
      if (is_clear(job_d0[id] % 5, 80 + i) && int'(job_value[id][i]) == value) begin
        text = {text, $sformatf(" %0d", 80 + i)};
      end
    end
    return text;
  endfunction

  function automatic int clear_balance(input int id);
    int balance;
    balance = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (is_clear(job_d0[id] % 5, 80 + i)) begin
        balance += distance(int'(job_value[id][i]), job_lk[id]) <= 3 * (job_la[id] / 8) ? 1 : -1;
      end
    end
    return balance;
  endfunction

  // A ends inside B's watch and both on shows in three clear samples,
  // each pair on its own beam with A at 1000 (LAB missing, LK = LB)
  task automatic ending_a_jobs();
    int    id [4];
    int    both_on [4];
    string positions [4];
    id[0] = message_job(0, 1, 62, 191, 244, 1105, 112'h8a693109c3f52d2e2a28205957cd,
                        112'h8e57f47abc06bc79fa3e6880ecf5);
    id[1] = message_job(1, 1, 53, 164, 215, 1073, 112'h8971a7cd6b1427a67263a7645ee5,
                        112'h8ccc30469116b33bb14c9973986e);
    id[2] = message_job(2, 1, 54, 115, 89, 1105, 112'h8c471e9e176b03f2f74772c21ddd,
                        112'h8e42b7a02573247de68a06b6e572);
    id[3] = message_job(3, 1, 47, 127, 172, 1095, 112'h8f8ca4d57497f1a5150fa4baba88,
                        112'h88b7b847641c4166aad30ac4621a);
    both_on = '{244, 215, 89, 172};
    positions = '{" 81 82 83", " 83 98 118", " 81 82 83", " 81 82 83"};
    for (int c = 0; c < 4; c++) begin
      if (clear_positions_at(id[c], both_on[c]) != positions[c] || clear_balance(id[c]) != -6) begin
        fail($sformatf("pair %0d: both on at%s, balance %0d", c, clear_positions_at(id[c], both_on[c]),
                       clear_balance(id[c])));
      end
      job_expect[id[c]] = both_on[c];
    end

    // A alone at o = 86 to 88, and B alone or nothing in the other 114
    if (clear_positions_at(id[0], 62) != " 86 87 88" || clear_samples_at(id[0], 191) != 57
        || clear_samples_at(id[0], 0) != 57) begin
      fail($sformatf("first pair: A alone at%s, %0d at LB, %0d at 0", clear_positions_at(id[0], 62),
                     clear_samples_at(id[0], 191), clear_samples_at(id[0], 0)));
    end
  endtask

  // Candidate samples put at every third clear sample from the fourth,
  // the rest at LK or 0 so that the balance ends at target. The last
  // watched sample is not clear, and it reads a value that would change
  // the candidate's sum if it were counted.
  int candidate_values [$];

  task automatic candidate_job(input int la, input int lk, input int target, input int level);
    int id;
    id = new_job(job_count % 2, la, lk, job_count % 5);
    if (target % 2 != 0) begin
      job_skip[id] = clear_position(id, 31);
    end
    foreach (candidate_values[n]) begin
      put(id, 3 + 3 * n, candidate_values[n]);
    end
    fill_balance(id, target);
    job_value[id][WATCHED - 1] = 8'(candidate_values.size() > 0 ? candidate_values[0] : 77);
    job_expect[id] = level;
  endtask

  // The last candidate at o = 279: taken when the balance ends at -4 or
  // below and the candidate holds two or more samples and at least half
  // of -balance, which is every sample off LK. Otherwise LK from -4 up
  // and LA moved below (LA 40, m 5, LK 100).
  task automatic candidate_jobs();
    int id;
    int count;
    int thirds [11][3];
    int third_means [11];
    int halves [8][2];
    int half_means [8];

    // (sum + 1) / 3 with the sum 0, 1 and 2 modulo 3 and (sum + 1) / 2
    // with it even and odd, low and high, full scale and just above the
    // floor of 2m
    thirds = '{'{120, 120, 120}, '{120, 120, 121}, '{120, 121, 121}, '{200, 200, 200}, '{200, 200, 201},
               '{200, 201, 201}, '{255, 255, 255}, '{254, 255, 255}, '{254, 254, 255}, '{12, 12, 13},
               '{12, 13, 13}};
    third_means = '{120, 120, 121, 200, 200, 201, 255, 255, 254, 12, 13};
    for (int c = 0; c < 11; c++) begin
      for (int target = -6; target <= -4; target++) begin
        candidate_values = {};
        for (int n = 0; n < 3; n++) begin
          candidate_values.push_back(thirds[c][n]);
        end
        candidate_job(40, 100, target, third_means[c]);
      end
    end
    halves = '{'{120, 120}, '{120, 121}, '{200, 200}, '{200, 201}, '{255, 255}, '{254, 255}, '{12, 12},
               '{12, 13}};
    half_means = '{120, 121, 200, 201, 255, 255, 12, 13};
    for (int c = 0; c < 8; c++) begin
      candidate_values = {};
      for (int n = 0; n < 2; n++) begin
        candidate_values.push_back(halves[c][n]);
      end
      candidate_job(40, 100, -4, half_means[c]);
    end

    // 2 x count = -balance against 2 x count = -balance - 1, and -4
    // against -3
    candidate_values = '{150, 152, 151};
    candidate_job(40, 100, -6, 151);
    candidate_job(40, 100, -7, 40);
    candidate_job(40, 100, -8, 40);
    candidate_job(40, 100, -3, 100);
    candidate_values = '{150, 152};
    candidate_job(40, 100, -4, 151);
    candidate_job(40, 100, -5, 40);
    candidate_job(40, 100, -6, 40);
    candidate_job(40, 100, -3, 100);
    candidate_job(40, 100, -2, 100);

    // one more sample off LK than the candidate holds, 3 from LA: the
    // deviation moves LA by 6 / 8, rounded to 1
    candidate_values = '{150, 152, 151, 43};
    candidate_job(40, 100, -8, 41);
    candidate_values = '{150, 152, 43, 151};
    candidate_job(40, 100, -7, 41);
    candidate_values = '{150, 43, 152};
    candidate_job(40, 100, -6, 41);
    candidate_job(40, 100, -5, 41);

    // A second candidate of three beside the first takes none of its
    // samples, and the first wins the tie at 152. Beside a second
    // candidate of two the first has more samples. Then a far sample
    // that agrees with neither takes a vote from each, and at -8 neither
    // candidate holds half of -balance.
    candidate_values = '{150, 154, 152, 200, 200, 200};
    candidate_job(40, 100, -6, 152);
    candidate_values = '{150, 154, 152, 200, 200};
    candidate_job(40, 100, -5, 152);
    candidate_values = '{150, 154, 152, 200, 200, 200, 180, 43};
    candidate_job(40, 100, -8, 41);

    // one noise sample alone, beside A alone (two at 42 move LA by 1
    // below -4, and the level is LK at -4)
    candidate_values = '{150, 42, 42};
    candidate_job(40, 100, -6, 41);
    candidate_job(40, 100, -5, 41);
    candidate_job(40, 100, -4, 100);

    // Both on near A alone, below and above it (LA 56, m 7, LB 105): three
    // samples at 50 give 2 x 18 / 8, rounded to 5, and three at 61 give
    // 2 x 15 / 8, rounded to 4. A noise sample beside the first leaves
    // the balance at -8 and the level where it was.
    candidate_values = '{50, 50, 50};
    candidate_job(56, 105, -6, 51);
    candidate_values = '{61, 61, 61};
    candidate_job(56, 105, -6, 60);
    candidate_values = '{50, 200, 50, 50};
    candidate_job(56, 105, -8, 51);

    // The fourth agreeing sample is the last clear one, with the balance
    // below -4, so the mean of four and not that of the first three.
    for (int d0_mod_five = 0; d0_mod_five < 5; d0_mod_five++) begin
      id = new_job(d0_mod_five % 2, 40, 100, d0_mod_five);
      count = clear_count(id);
      for (int n = 0; n < 4; n++) begin
        put(id, count - 4 + n, n < 3 ? 150 : 158);
      end
      fill_balance(id, -6 - 2 * (d0_mod_five % 2));
      job_expect[id] = 152;
    end
  endtask

  // One far sample that agrees with no level, A alone read m + 1 below or
  // above LA, before, between or after the samples of a missing level.
  // Shown in four clear samples (200, 203, 199, 202) the level ends the
  // watch at 201. Shown in three (201) or two (202), as when A ends inside
  // the watch, its candidate holds every sample off LK at a balance of -6
  // or -4, in whichever slot it lies.
  task automatic lone_far_jobs();
    int config_la [3];
    int config_lk [3];
    int shown [4];
    int means [5];
    config_la = '{60, 40, 100};
    config_lk = '{142, 100, 50};
    shown = '{200, 203, 199, 202};
    means = '{0, 0, 202, 201, 201};
    for (int c = 0; c < 3; c++) begin
      for (int count = 2; count <= 4; count++) begin
        for (int place = 0; place <= count; place++) begin
          int margin;
          int lone;
          margin = config_la[c] / 8;
          lone = config_la[c] + (place % 2 == 0 ? -margin - 1 : margin + 1);
          candidate_values = {};
          for (int n = 0; n < count; n++) begin
            if (n == place) begin
              candidate_values.push_back(lone);
            end
            candidate_values.push_back(shown[n]);
          end
          if (place == count) begin
            candidate_values.push_back(lone);
          end
          candidate_job(config_la[c], config_lk[c], count == 4 ? -8 : -2 * count, means[count]);
        end
      end
    end

    // The level at 201 in o = 118, 198, 228 and 268 with A alone at 52 in
    // o = 128 (LA 60, m 7, LK 142). These are clear for d0 modulo 5 of 3,
    // 4 and 0.
    for (int d0_mod_five = 3; d0_mod_five <= 5; d0_mod_five++) begin
      int id;
      int positions [5];
      int values [5];
      positions = '{118, 128, 198, 228, 268};
      values = '{201, 52, 201, 201, 201};
      id = new_job(d0_mod_five % 2, 60, 142, d0_mod_five % 5);
      for (int n = 0; n < 5; n++) begin
        if (!is_clear(d0_mod_five % 5, positions[n])) begin
          fail($sformatf("o = %0d is not clear for d0 modulo 5 of %0d", positions[n], d0_mod_five % 5));
        end
        job_value[id][positions[n] - 80] = 8'(values[n]);
        job_fixed[id][positions[n] - 80] = 1'b1;
      end
      job_expect[id] = 201;
    end
  endtask

  // Two candidates side by side (LA 40, m 5, LK 100), each sequence put
  // at every third clear sample.
  task automatic slot_jobs();

    // Two levels that keep coming back: the second reaches four beside
    // three of the first (845 / 4), then the first (606 / 4).
    candidate_values = '{150, 210, 152, 212, 214, 151, 209};
    candidate_job(40, 100, -8, 211);
    candidate_values = '{150, 210, 152, 212, 151, 153};
    candidate_job(40, 100, -6, 152);

    // 158 agrees with both 150 and 165 and joins the first, so 165 has
    // three when 150 reaches four.
    candidate_values = '{150, 165, 158, 165, 165, 150, 150};
    candidate_job(40, 100, -8, 152);

    // A sample 2m from the second center joins it (842 / 4), and one
    // 2m + 1 away takes a vote from each (845 / 4 in the first slot).
    candidate_values = '{150, 210, 220, 200, 212};
    candidate_job(40, 100, -6, 211);
    candidate_values = '{150, 210, 221, 212, 211, 209, 213};
    candidate_job(40, 100, -8, 211);

    // At o = 279 the second slot with more samples (636 / 3), and a tie
    // that the first wins (301 / 2 against 421 / 2).
    candidate_values = '{150, 152, 210, 212, 214};
    candidate_job(40, 100, -6, 212);
    candidate_values = '{150, 151, 210, 211};
    candidate_job(40, 100, -4, 151);

    // 180 takes a vote from each, so 150 keeps two of three and 210 has
    // none. Then 216 starts over 210 and gets three, which ties with the
    // first and has more votes. With 240 and a second drop at 182 before
    // 216, 218, the first has more samples and fewer votes.
    candidate_values = '{150, 152, 154, 210, 180, 216, 218, 220};
    candidate_job(40, 100, -6, 152);
    candidate_values = '{150, 152, 154, 210, 180, 240, 182, 216, 218};
    candidate_job(40, 100, -6, 152);

    // A slot left without votes takes no sample, even one that agrees
    // with its center. 216 restarts the second slot after 180 and reaches
    // four (871 / 4). After 180 empties both slots, 240 starts in the
    // first and 212 in the second (961 / 4). After 180 empties only the
    // first, 152 restarts it beside 210, 212 (608 / 4).
    candidate_values = '{150, 152, 210, 180, 216, 218, 220, 217};
    candidate_job(40, 100, -8, 218);
    candidate_values = '{150, 210, 180, 240, 212, 242, 238, 241};
    candidate_job(40, 100, -8, 240);
    candidate_values = '{150, 210, 212, 180, 152, 152, 150, 154};
    candidate_job(40, 100, -8, 152);

    // 240 restarts the first slot beside 210, 212, which keeps its vote
    // and reaches four with 214 and 216 (852 / 4).
    candidate_values = '{150, 210, 212, 180, 240, 214, 216};
    candidate_job(40, 100, -8, 213);

    // 212 gives the second candidate its second vote, whatever the first
    // holds, so two drops empty it and 214 restarts it (863 / 4).
    candidate_values = '{150, 152, 154, 210, 212, 180, 182, 214, 216, 218, 215};
    candidate_job(40, 100, -8, 216);

    // After three drops the first slot holds three samples and no votes,
    // and 151 restarts it rather than making a fourth. Both slots end with
    // one sample, and the level is LA at -10.
    candidate_values = '{150, 152, 154, 210, 212, 180, 182, 214, 184, 151};
    candidate_job(40, 100, -10, 40);

    // Two drops leave the first candidate one vote of three, and it still
    // takes 151 as its fourth (607 / 4).
    candidate_values = '{150, 152, 154, 210, 180, 216, 182, 151};
    candidate_job(40, 100, -8, 152);

    // Three drops take every vote, and the first candidate still holds
    // every sample off LK at -6.
    candidate_values = '{150, 152, 154, 210, 180, 240, 182, 216, 184};
    candidate_job(40, 100, -6, 152);

    // A candidate of two restarted by 120, so both slots end with one
    // sample, and 43 moves LA by 1 at -8.
    candidate_values = '{150, 152, 210, 180, 240, 182, 120, 43};
    candidate_job(40, 100, -8, 41);
  endtask

  // every remainder of a sum of four, and full scale
  task automatic round_jobs();
    for (int remainder = 0; remainder < 4; remainder++) begin
      int id;
      id = new_job(remainder % 2, 40, 200, remainder);
      for (int n = 0; n < 4; n++) begin
        put(id, 5 * n, n < remainder ? 101 : 100);
      end
      job_expect[id] = (400 + remainder + 2) / 4;
      id = new_job(1 - remainder % 2, 60, 120, remainder + 1);
      for (int n = 0; n < 4; n++) begin
        put(id, 5 * n + 1, n < remainder ? 254 : 255);
      end
      job_expect[id] = (1020 - remainder + 2) / 4;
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

  // Random pairs. Most carry B and A by chip with the missing level far
  // from the known ones, near LK or near LA, plus noise, stray samples and
  // samples at the margins. The rest draw each sample from 0, LA and LK,
  // with a few of the missing level, margin samples and stray values.
  task automatic random_jobs(input int count);
    for (int n = 0; n < count; n++) begin
      int id;
      int la;
      int lk;
      int margin;
      int kind;
      kind = $urandom_range(9) == 0 ? 2 : $urandom_range(1);
      if ($urandom_range(4) == 0) begin
        int rate;
        int missing;
        la = $urandom_range(255);
        lk = $urandom_range(255);
        margin = la / 8;
        id = new_job(kind, la, lk, $urandom_range(4));
        rate = $urandom_range(4) == 0 ? 0 : $urandom_range(40, 1);
        missing = $urandom_range(255);
        for (int i = 0; i < WATCHED; i++) begin
          int known;
          int pick;
          known = $urandom_range(2);
          known = known == 0 ? 0 : known == 1 ? la : lk;
          pick = $urandom_range(199);
          if (pick < rate) begin
            job_value[id][i] = 8'(clamp(missing + int'($urandom_range(4)) - 2));
          end else if (pick < rate + 10) begin
            job_value[id][i] = 8'(clamp(known + ($urandom_range(1) == 1 ? 1 : -1) * (margin + int'($urandom_range(1)))));
          end else if (pick < rate + 14) begin
            job_value[id][i] = 8'($urandom_range(255));
          end else if (margin > 0) begin
            job_value[id][i] = 8'(clamp(known + int'($urandom_range(2 * margin)) - margin));
          end
        end
      end else begin
        int missing;
        int noise;
        int target;
        int tries;
        la = $urandom_range(140, 4);
        lk = $urandom_range(255, la * 4 / 5);
        margin = la / 8;
        noise = $urandom_range(margin / 2);
        target = $urandom_range(2);
        if (target == 0) begin
          tries = 0;
          do begin
            missing = $urandom_range(255);
            tries++;
          end while (tries < 100 && !(missing > 2 * margin + noise + 1 && distance(missing, la) > margin + noise + 1
                                      && distance(missing, lk) > margin + noise + 1));
          target = tries < 100 ? 0 : 1;
        end
        if (target == 1) begin
          missing = clamp(lk + int'($urandom_range(2 * margin)) - margin);
        end else if (target == 2) begin
          missing = clamp(la + int'($urandom_range(2 * margin)) - margin);
        end
        id = kind == 0 ? signal_job(0, la, missing, lk, $urandom_range(4), noise)
                       : signal_job(kind, la, lk, missing, $urandom_range(4), noise);

        // A ending inside the watch, so that both on shows in few samples
        if (kind == 1 && target == 0 && $urandom_range(2) == 0) begin
          job_d0[id] = $urandom_range(1125, 1060);
          signal_fill(id, lk, missing, noise);
        end

        // stray samples and samples at the margins
        repeat ($urandom_range(2)) begin
          job_value[id][$urandom_range(WATCHED - 1)] = 8'($urandom_range(255));
        end
        repeat ($urandom_range(3)) begin
          int rule;
          int sign;
          rule = $urandom_range(3);
          sign = $urandom_range(1) == 1 ? 1 : -1;
          job_value[id][$urandom_range(WATCHED - 1)] = 8'(clamp(
              rule == 0 ? 2 * margin + int'($urandom_range(1))
            : rule == 1 ? la + sign * (margin + int'($urandom_range(1)))
            : rule == 2 ? lk + sign * (margin + int'($urandom_range(1)))
            : lk + sign * (3 * margin + int'($urandom_range(1)))));
        end
      end
    end
  endtask

  // Each beam runs its jobs in turn, as B replies follow each other: the
  // pair, then at least 117 cycles later its samples, each at least four
  // cycles after the one before on the beam, less any sample withheld. One pair and one watched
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
          pair_job = id;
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
          if (sample[b] == job_skip[id]) begin
            sample[b]++;
          end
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

    ending_a_jobs();
    clear_jobs();
    margin_jobs();
    agree_jobs();
    vote_jobs();
    stop_jobs();
    balance_jobs();
    balance_edge_jobs();
    near_a_jobs();
    deviation_jobs();
    round_jobs();
    candidate_jobs();
    lone_far_jobs();
    slot_jobs();
    both_jobs();
    run_jobs(0, job_count);
    $display("estimator_tb: %0d directed jobs, %0d levels", job_count, levels_seen);
    begin
      int first;
      first = job_count;
      random_phase = 1'b1;
      random_jobs(MAX_JOBS - job_count);
      run_jobs(first, job_count);
    end

    // every rule of the missing level must have acted
    for (int i = 0; i < 5; i++) begin
      checks++;
      if (cover_far[i] == 0 || cover_unclear_far[i] == 0) begin
        fail($sformatf("d0 modulo 5 of %0d: %0d far clear samples, %0d far unclear samples", i,
                       cover_far[i], cover_unclear_far[i]));
      end
    end
    for (int rule = 0; rule < 6; rule++) begin
      checks++;
      if (cover_edge[rule][0] == 0 || cover_edge[rule][1] == 0) begin
        fail($sformatf("margin %0d: %0d samples at it, %0d one past", rule, cover_edge[rule][0],
                       cover_edge[rule][1]));
      end
    end
    for (int count = 0; count < 4; count++) begin
      checks++;
      if (cover_end[count][KNOWN] == 0 || cover_end[count][NEAR_LA] == 0) begin
        fail($sformatf("ends at o = 279 with %0d agreeing: %0d at LK, %0d near LA", count,
                       cover_end[count][KNOWN], cover_end[count][NEAR_LA]));
      end
    end
    for (int remainder = 0; remainder < 4; remainder++) begin
      checks++;
      if (cover_round[remainder] == 0) begin
        fail($sformatf("no four agreeing samples with a sum of %0d modulo 4", remainder));
      end
    end
    for (int outcome = 0; outcome < 3; outcome++) begin
      checks++;
      if (8 * cover_random_outcome[outcome] < cover_random_outcome[0] + cover_random_outcome[1]
                                               + cover_random_outcome[2]) begin
        fail($sformatf("random levels: %0d four agreeing, %0d LK, %0d near LA", cover_random_outcome[0],
                       cover_random_outcome[1], cover_random_outcome[2]));
      end
    end
    checks++;
    if (cover_end[2][CANDIDATE] == 0 || cover_end[3][CANDIDATE] == 0) begin
      fail($sformatf("candidates taken at o = 279: %0d of two, %0d of three", cover_end[2][CANDIDATE],
                     cover_end[3][CANDIDATE]));
    end
    checks++;
    if (cover_balance[0] == 0 || cover_balance[1] == 0 || cover_balance[2] == 0) begin
      fail($sformatf("balances ending at -4, -5 and -6: %0d %0d %0d", cover_balance[0], cover_balance[1],
                     cover_balance[2]));
    end

    // the last candidate's mean
    checks++;
    if (cover_candidate_balance[0] == 0 || cover_candidate_balance[1] == 0 || cover_candidate_balance[2] == 0
        || cover_candidate_full_scale[0] == 0 || cover_candidate_full_scale[1] == 0
        || cover_candidate_no_votes == 0 || cover_random_outcome[CANDIDATE] == 0) begin
      fail($sformatf({"candidates taken at -4 %0d, -5 %0d and -6 %0d, at 255 of two %0d and three %0d, ",
                      "with no votes %0d, random %0d"},
                     cover_candidate_balance[0], cover_candidate_balance[1], cover_candidate_balance[2],
                     cover_candidate_full_scale[0], cover_candidate_full_scale[1], cover_candidate_no_votes,
                     cover_random_outcome[CANDIDATE]));
    end
    for (int high = 0; high < 2; high++) begin
      checks++;
      if (cover_third_round[high][0] == 0 || cover_third_round[high][1] == 0 || cover_third_round[high][2] == 0
          || cover_half_round[high][0] == 0 || cover_half_round[high][1] == 0) begin
        fail($sformatf("means %s 170 of three with the sum 0, 1, 2 modulo 3 %0d %0d %0d, of two even, odd %0d %0d",
                       high == 1 ? "from" : "below", cover_third_round[high][0], cover_third_round[high][1],
                       cover_third_round[high][2], cover_half_round[high][0], cover_half_round[high][1]));
      end
    end
    checks++;
    if (cover_candidate_refused[0] == 0 || cover_candidate_refused[1] == 0 || cover_candidate_refused[2] == 0
        || cover_candidate_refused[3] == 0 || cover_candidate_replaced == 0 || cover_four_last_below == 0) begin
      fail($sformatf({"candidates refused with 2 x count = -balance - 1 %0d, of two below -4 %0d, ",
                      "of one at -4 or below %0d, at -3 %0d, of one after a larger one %0d, ",
                      "four on the last clear sample below -4 %0d"},
                     cover_candidate_refused[0], cover_candidate_refused[1], cover_candidate_refused[2],
                     cover_candidate_refused[3], cover_candidate_replaced, cover_four_last_below));
    end

    // the two candidates
    for (int slot = 0; slot < 2; slot++) begin
      checks++;
      if (cover_join[slot] == 0 || cover_agree_dead[slot] == 0 || cover_restart[slot] == 0 || cover_fourth[slot] == 0
          || cover_end_slot[slot] == 0) begin
        fail($sformatf({"slot %0d: joined %0d, agreed with no votes left %0d, restarted %0d, fourth %0d, ",
                        "taken at o = 279 %0d"}, slot, cover_join[slot], cover_agree_dead[slot], cover_restart[slot],
                       cover_fourth[slot], cover_end_slot[slot]));
      end
    end
    checks++;
    if (cover_join_both == 0 || cover_start[0][0] == 0 || cover_start[0][1] == 0 || cover_start[1][1] == 0
        || cover_drop[0] == 0 || cover_drop[1] == 0 || cover_drop[2] == 0 || cover_drop_uneven == 0
        || cover_fourth_beside_three == 0 || cover_end_tie == 0 || cover_end_fewer_votes == 0) begin
      fail($sformatf({"agreed with both %0d, started in the first slot beside none %0d and beside a candidate %0d, ",
                      "in the second %0d, drops emptying no slot %0d, one %0d, both %0d, uneven %0d, ",
                      "fourth in the second beside three %0d, ties taken %0d, taken with fewer votes %0d"},
                     cover_join_both, cover_start[0][0], cover_start[0][1], cover_start[1][1], cover_drop[0],
                     cover_drop[1], cover_drop[2], cover_drop_uneven, cover_fourth_beside_three, cover_end_tie,
                     cover_end_fewer_votes));
    end

    // LA moved by the deviation
    checks++;
    if (cover_move[0] == 0 || cover_move[1] == 0 || cover_move[2] == 0 || cover_limited[0] == 0
        || cover_limited[1] == 0 || cover_rounded_to_margin == 0 || cover_wide_quotient == 0
        || cover_full_scale == 0) begin
      fail($sformatf({"LA kept %0d, raised %0d, lowered %0d, limited at m up %0d and down %0d, ",
                      "rounded up to m %0d, steps of 32 or more %0d, held at 255 %0d"},
                     cover_move[0], cover_move[1], cover_move[2], cover_limited[0], cover_limited[1],
                     cover_rounded_to_margin, cover_wide_quotient, cover_full_scale));
    end
    for (int sign = 0; sign < 2; sign++) begin
      checks++;
      if (cover_rounding[sign][0] == 0 || cover_rounding[sign][1] == 0 || cover_rounding[sign][2] == 0) begin
        fail($sformatf("steps %s rounded down %0d, up from a half %0d, up from above a half %0d",
                       sign == 0 ? "up" : "down", cover_rounding[sign][0], cover_rounding[sign][1],
                       cover_rounding[sign][2]));
      end
    end
    for (int order = 3; order < 8; order++) begin
      checks++;
      if (cover_order[order] == 0 || (order < 7 && cover_power[order][0] == 0) || cover_power[order][1] == 0) begin
        fail($sformatf("2^k of %0d: %0d moves, %0d with -balance at it, %0d with -balance at %0d",
                       1 << order, cover_order[order], cover_power[order][0], cover_power[order][1],
                       (1 << (order - 1)) + 1));
      end
    end
    for (int move = 1; move < 3; move++) begin
      checks++;
      if (8 * cover_random_move[move] < cover_random_outcome[NEAR_LA]) begin
        fail($sformatf("random levels near LA: %0d kept, %0d raised, %0d lowered", cover_random_move[0],
                       cover_random_move[1], cover_random_move[2]));
      end
    end
    checks++;
    if (cover_replaced == 0 || cover_kept == 0 || cover_last_clear == 0 || cover_after_stop == 0
        || cover_kind[0] == 0 || cover_kind[1] == 0 || cover_unarmed_far == 0 || cover_beams_armed < 4
        || cover_back_to_back == 0) begin
      fail($sformatf({"candidates replaced %0d, kept past a lost vote %0d, four on the last clear sample %0d, ",
                      "samples after a stop %0d, LB %0d, LAB %0d, unarmed %0d, beams armed %0d, ",
                      "levels back to back %0d"},
                     cover_replaced, cover_kept, cover_last_clear, cover_after_stop, cover_kind[0],
                     cover_kind[1], cover_unarmed_far, cover_beams_armed, cover_back_to_back));
    end
    $display({"estimator_tb: %0d jobs, %0d levels: %0d four agreeing, %0d LK, %0d near LA, %0d candidate ",
              "(random %0d, %0d, %0d, %0d), most votes %0d"},
             job_count, levels_seen, cover_outcome[FOUR], cover_outcome[KNOWN], cover_outcome[NEAR_LA],
             cover_outcome[CANDIDATE], cover_random_outcome[FOUR], cover_random_outcome[KNOWN],
             cover_random_outcome[NEAR_LA], cover_random_outcome[CANDIDATE], most_votes);
    $display({"estimator_tb: candidates taken at -4 %0d, -5 %0d, -6 %0d, of two %0d, of three %0d; refused ",
              "at 2 x count = -balance - 1 %0d, of two below -4 %0d, of one %0d, at -3 %0d"},
             cover_candidate_balance[0], cover_candidate_balance[1], cover_candidate_balance[2],
             cover_end[2][CANDIDATE], cover_end[3][CANDIDATE], cover_candidate_refused[0],
             cover_candidate_refused[1], cover_candidate_refused[2], cover_candidate_refused[3]);
    $display({"estimator_tb: joins %0d and %0d (both agreeing %0d), starts %0d and %0d, restarts %0d and %0d, ",
              "drops %0d, fourths %0d and %0d, taken at o = 279 from %0d and %0d (ties %0d)"},
             cover_join[0], cover_join[1], cover_join_both, cover_start[0][0] + cover_start[0][1],
             cover_start[1][0] + cover_start[1][1], cover_restart[0], cover_restart[1],
             cover_drop[0] + cover_drop[1] + cover_drop[2], cover_fourth[0], cover_fourth[1], cover_end_slot[0],
             cover_end_slot[1], cover_end_tie);
    $display("estimator_tb: near LA %0d kept, %0d raised, %0d lowered (random %0d, %0d, %0d)", cover_move[0],
             cover_move[1], cover_move[2], cover_random_move[0], cover_random_move[1], cover_random_move[2]);
    $display("estimator_tb: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
