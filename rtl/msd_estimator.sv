// The estimator turns a pair's figures into the three levels and the
// lower pass offset in three stages, a pair in any cycle. LA is the
// rounded mean of A's twelve clear pulse samples. LB and LAB are the
// rounded means of the detector's level samples with A off and with A on,
// each by a restoring division of eight quotient bits split over two
// stages. A level that no level sample shows is measured per beam in B's
// samples 80 to 279, and the pair waits in the dispatcher until the
// estimator hands it that level.
module msd_estimator (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,

  input  logic        pair_valid,
  input  logic [1:0]  pair_beam,
  input  logic [15:0] pair_ta,
  input  logic [10:0] pair_d0,
  input  logic [11:0] pair_level_a_sum,
  input  logic [11:0] pair_level_b_sum,
  input  logic [3:0]  pair_level_b_count,
  input  logic [11:0] pair_level_ab_sum,
  input  logic [3:0]  pair_level_ab_count,
  input  logic [13:0] pair_score,
  input  logic [13:0] pair_score_next,
  input  logic [31:0] pair_stamp,

  input  logic        watch_valid,
  input  logic [1:0]  watch_beam,
  input  logic [2:0]  watch_phase,
  input  logic        watch_last,
  input  logic [7:0]  watch_value,

  output logic        est_valid,
  output logic        est_wait,
  output logic [1:0]  est_beam,
  output logic [15:0] est_ta,
  output logic [10:0] est_d_lo,
  output logic [7:0]  est_la,
  output logic [7:0]  est_lb,
  output logic [7:0]  est_lab,
  output logic [31:0] est_stamp,

  output logic        level_valid,
  output logic [1:0]  level_beam,
  output logic        level_is_ab,
  output logic [7:0]  level_value
);

  // Floor of y / 3 as y * 683 / 2048. The error stays below one sixth of
  // a unit for every y up to 1,023, so the floor is exact there. LA's
  // division by 12 is a shift by 2 and then this, with y at most 766.
  function automatic logic [9:0] divide_by_three(input logic [9:0] dividend);
    logic [19:0] product;
    product = 20'(dividend) * 20'd683;
    return 10'(product >> 11);
  endfunction

  // Restoring division of a level sum by its count, quotient bits 7 to 4
  // and then 3 to 0. A sum is at most 255 times its count, so every step
  // starts with the remainder below count x 2^(step + 1), at most 24 x
  // 2^step, and compares and subtracts five bits only. The model's tests
  // repeat these steps for every sum and count from 1 to 12.
  function automatic logic [11:0] divide_high(input logic [11:0] dividend,
                                              input logic [3:0]  count);
    logic [11:0] remainder;
    logic [5:0]  difference;
    logic [3:0]  quotient;
    remainder = dividend;
    for (int step = 7; step >= 4; step--) begin
      difference = {1'b0, remainder[step +: 5]} - {2'b00, count};
      quotient[step-4] = !difference[5];
      if (!difference[5]) begin
        remainder[step +: 5] = difference[4:0];
      end
    end
    return {remainder[7:0], quotient};
  endfunction

  function automatic logic [3:0] divide_low(input logic [7:0] dividend,
                                            input logic [3:0] count);
    logic [7:0] remainder;
    logic [5:0] difference;
    logic [3:0] quotient;
    remainder = dividend;
    for (int step = 3; step >= 0; step--) begin
      difference = {1'b0, remainder[step +: 5]} - {2'b00, count};
      quotient[step] = !difference[5];
      if (!difference[5]) begin
        remainder[step +: 5] = difference[4:0];
      end
    end
    return quotient;
  endfunction

  // stage 1: rounding, pass choice
  // 16 is 1 modulo 5, so the nibbles of d0 add up to d0 modulo 5.
  logic [5:0] d0_nibbles;
  logic [2:0] d0_mod_five;

  assign d0_nibbles = 6'(pair_d0[3:0]) + 6'(pair_d0[7:4]) + 6'(pair_d0[10:8]);
  assign d0_mod_five = 3'(d0_nibbles % 6'd5);

  logic signed [15:0] score_wide;
  logic signed [15:0] score_next_wide;
  logic               late_half;
  logic [10:0]        d_lo_now;

  assign score_wide = 16'(signed'(pair_score));
  assign score_next_wide = 16'(signed'(pair_score_next));
  assign late_half = (score_next_wide <<< 2) >= score_wide + (score_wide <<< 1);
  assign d_lo_now = (pair_d0 == 11'd0 || (pair_d0 == 11'd1 && !late_half)) ? 11'd1 : pair_d0 - 11'(!late_half);

  logic        s1_valid;
  logic [1:0]  s1_beam;
  logic [15:0] s1_ta;
  logic [31:0] s1_stamp;
  logic [10:0] s1_d_lo;
  logic [2:0]  s1_d0_mod_five;
  logic [9:0]  s1_la_dividend;
  logic [11:0] s1_b_dividend;
  logic [11:0] s1_ab_dividend;
  logic [3:0]  s1_b_count;
  logic [3:0]  s1_ab_count;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s1_valid <= 1'b0;
      s1_beam <= '0;
      s1_ta <= '0;
      s1_stamp <= '0;
      s1_d_lo <= '0;
      s1_d0_mod_five <= '0;
      s1_la_dividend <= '0;
      s1_b_dividend <= '0;
      s1_ab_dividend <= '0;
      s1_b_count <= '0;
      s1_ab_count <= '0;
    end else begin
      s1_valid <= pair_valid;
      s1_beam <= pair_beam;
      s1_ta <= pair_ta;
      s1_stamp <= pair_stamp;
      s1_d_lo <= d_lo_now;
      s1_d0_mod_five <= d0_mod_five;
      s1_la_dividend <= 10'((13'(pair_level_a_sum) + 13'd6) >> 2);
      s1_b_dividend <= pair_level_b_sum + 12'(pair_level_b_count[3:1]);
      s1_ab_dividend <= pair_level_ab_sum + 12'(pair_level_ab_count[3:1]);
      s1_b_count <= pair_level_b_count;
      s1_ab_count <= pair_level_ab_count;
    end
  end

  // stage 2: LA, and quotient bits 7 to 4 of LB and LAB
  logic [11:0] b_divided;
  logic [11:0] ab_divided;

  assign b_divided = divide_high(s1_b_dividend, s1_b_count);
  assign ab_divided = divide_high(s1_ab_dividend, s1_ab_count);

  // After bit 4 the remainder is below 16 x 12, so eight bits are kept.
  logic        s2_valid;
  logic [1:0]  s2_beam;
  logic [15:0] s2_ta;
  logic [31:0] s2_stamp;
  logic [10:0] s2_d_lo;
  logic [2:0]  s2_d0_mod_five;
  logic [7:0]  s2_la;
  logic [7:0]  s2_b_remainder;
  logic [7:0]  s2_ab_remainder;
  logic [3:0]  s2_b_quotient;
  logic [3:0]  s2_ab_quotient;
  logic [3:0]  s2_b_count;
  logic [3:0]  s2_ab_count;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s2_valid <= 1'b0;
      s2_beam <= '0;
      s2_ta <= '0;
      s2_stamp <= '0;
      s2_d_lo <= '0;
      s2_d0_mod_five <= '0;
      s2_la <= '0;
      s2_b_remainder <= '0;
      s2_ab_remainder <= '0;
      s2_b_quotient <= '0;
      s2_ab_quotient <= '0;
      s2_b_count <= '0;
      s2_ab_count <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_beam <= s1_beam;
      s2_ta <= s1_ta;
      s2_stamp <= s1_stamp;
      s2_d_lo <= s1_d_lo;
      s2_d0_mod_five <= s1_d0_mod_five;
      s2_la <= 8'(divide_by_three(s1_la_dividend));
      s2_b_remainder <= b_divided[11:4];
      s2_ab_remainder <= ab_divided[11:4];
      s2_b_quotient <= b_divided[3:0];
      s2_ab_quotient <= ab_divided[3:0];
      s2_b_count <= s1_b_count;
      s2_ab_count <= s1_ab_count;
    end
  end

  // stage 3: quotient bits 3 to 0
  // A pair whose level samples show one kind only leaves with est_wait,
  // and the level not shown (here the one shown) is replaced later.
  logic [7:0] lb_mean;
  logic [7:0] lab_mean;
  logic       lb_missing;
  logic       lab_missing;

  assign lb_mean = {s2_b_quotient, divide_low(s2_b_remainder, s2_b_count)};
  assign lab_mean = {s2_ab_quotient, divide_low(s2_ab_remainder, s2_ab_count)};
  assign lb_missing = s2_b_count == 4'd0;
  assign lab_missing = s2_ab_count == 4'd0;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      est_valid <= 1'b0;
      est_wait <= 1'b0;
      est_beam <= '0;
      est_ta <= '0;
      est_stamp <= '0;
      est_d_lo <= '0;
      est_la <= '0;
      est_lb <= '0;
      est_lab <= '0;
    end else begin
      est_valid <= s2_valid;
      est_wait <= lb_missing || lab_missing;
      est_beam <= s2_beam;
      est_ta <= s2_ta;
      est_stamp <= s2_stamp;
      est_d_lo <= s2_d_lo;
      est_la <= s2_la;
      est_lb <= lb_missing ? lab_mean : lb_mean;
      est_lab <= lab_missing ? lb_mean : lab_mean;
    end
  end

  // The missing level
  // Each beam's watch is armed with LA, the level shown (LK) and d0 modulo
  // 5 when its pair leaves with est_wait, and then reads B's clear samples
  // at o = 80 to 279 (o and d0 + o modulo 5 both 1 to 3). Far samples vote
  // for two candidate levels, so that a lone noise sample gives way to the
  // level that keeps coming back, and one far sample that agrees with no
  // level costs the level none of its samples: a far sample joins the
  // first candidate with votes that it agrees with, else starts one in the
  // first slot without votes, else takes a vote from each. The fourth
  // sample counted for either candidate ends the watch. Without four, a
  // balance of the samples near LK against the rest decides between LK
  // and the rest, because B is on in exactly half of its clear samples:
  // the balance ends at minus twice the number of samples that left LK.
  // At -4 or below, the candidate with more samples (the first on a tie),
  // if it holds two or more and at least half of -balance, holds them
  // all, and its rounded mean is the level. Otherwise the level is
  // LK from -4 up, and below that it lies near LA and is set off
  // LA by the samples' mean deviation from it, since a both-on level equal
  // to A alone would hide B's chips under A's. B is open for 1,200 samples, so
  // a beam has one watch at a time, and its samples 80 on come long after
  // the watch is armed.
  // Watched samples are registered on entry, because the beam select
  // fans out to every beam's state and the detector lies some way off.
  logic       sample_valid;
  logic [1:0] sample_beam;
  logic [2:0] sample_phase;
  logic       sample_last;
  logic [7:0] sample_value;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample_valid <= 1'b0;
      sample_beam <= '0;
      sample_phase <= '0;
      sample_last <= 1'b0;
      sample_value <= '0;
    end else begin
      sample_valid <= watch_valid;
      sample_beam <= watch_beam;
      sample_phase <= watch_phase;
      sample_last <= watch_last;
      sample_value <= watch_value;
    end
  end

  logic [3:0]       watch_armed;
  logic [3:0]       watch_is_ab;
  logic [3:0][2:0]  watch_d0_mod_five;
  logic [3:0][7:0]  watch_la;
  logic [3:0][7:0]  watch_lk;
  logic [3:0][1:0][7:0] watch_center;
  logic [3:0][1:0][2:0] watch_votes;
  logic [3:0][1:0][9:0] watch_sum;
  logic [3:0][1:0][2:0] watch_count;
  logic [3:0][7:0]  watch_balance;
  logic [3:0][12:0] watch_deviation;

  function automatic logic inner_phase(input logic [2:0] phase);
    return phase >= 3'd1 && phase <= 3'd3;
  endfunction

  // |first - second| <= limit, both signs side by side
  function automatic logic close_to(input logic [7:0] first, input logic [7:0] second, input logic [6:0] limit);
    logic [9:0] above;
    logic [9:0] below;
    above = 10'(second) + 10'(limit) - 10'(first);
    below = 10'(first) + 10'(limit) - 10'(second);
    return !above[9] && !below[9];
  endfunction

  // watch stage 1: the sample against its beam's levels and candidates
  logic       arm;
  logic       step;
  logic [3:0] phase_sum;
  logic       clear;
  logic [7:0] la_now;
  logic [7:0] lk_now;
  logic [4:0] margin;
  logic [5:0] margin_twice;
  logic [6:0] margin_thrice;
  logic [1:0][7:0] center_now;

  assign arm = s2_valid && (lb_missing || lab_missing);
  assign step = sample_valid && watch_armed[sample_beam];

  always_comb begin
    phase_sum = 4'(sample_phase) + 4'(watch_d0_mod_five[sample_beam]);
    if (phase_sum >= 4'd5) begin
      phase_sum = phase_sum - 4'd5;
    end
  end

  assign clear = inner_phase(sample_phase) && inner_phase(phase_sum[2:0]);
  assign la_now = watch_la[sample_beam];
  assign lk_now = watch_lk[sample_beam];
  assign margin = la_now[7:3];
  assign margin_twice = {margin, 1'b0};
  assign margin_thrice = 7'(margin_twice) + 7'(margin);
  assign center_now = watch_center[sample_beam];

  // A beam's next sample comes twelve cycles later, so its state read
  // here is still current when the second stage writes it.
  logic       check_valid;
  logic [1:0] check_beam;
  logic       check_last;
  logic [7:0] check_value;
  logic       check_clear;
  logic       check_far;
  logic [1:0] check_agree;
  logic       check_near_lk;
  logic       check_near_la;
  logic [8:0] check_offset;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      check_valid <= 1'b0;
      check_beam <= '0;
      check_last <= 1'b0;
      check_value <= '0;
      check_clear <= 1'b0;
      check_far <= 1'b0;
      check_agree <= '0;
      check_near_lk <= 1'b0;
      check_near_la <= 1'b0;
      check_offset <= '0;
    end else begin
      check_valid <= step;
      check_beam <= sample_beam;
      check_last <= sample_last;
      check_value <= sample_value;
      check_clear <= clear;

      // The floor reads the noise's magnitude, which lies above 0, so a
      // far sample must clear twice the margin there.
      check_far <= sample_value > 8'(margin_twice) && !close_to(sample_value, la_now, 7'(margin))
                   && !close_to(sample_value, lk_now, 7'(margin));
      check_agree[0] <= close_to(sample_value, center_now[0], 7'(margin_twice));
      check_agree[1] <= close_to(sample_value, center_now[1], 7'(margin_twice));
      check_near_lk <= close_to(sample_value, lk_now, margin_thrice);
      check_near_la <= close_to(sample_value, la_now, 7'(margin));
      check_offset <= 9'(sample_value) - 9'(la_now);
    end
  end

  // watch stage 2: the beam's votes, balance and deviation
  logic        far_now;
  logic [1:0][2:0] beam_votes;
  logic [1:0][9:0] beam_sum;
  logic [1:0][2:0] beam_count;
  logic [1:0]  live;
  logic [1:0]  join_slot;
  logic [1:0]  start;
  logic        drop;
  logic [1:0]  counted;
  logic [1:0][9:0] sum_next;
  logic [1:0][2:0] count_next;
  logic [1:0][2:0] votes_next;
  logic [7:0]  balance_next;
  logic [12:0] deviation_added;
  logic [12:0] deviation_next;
  logic        fourth;
  logic        done;

  assign far_now = check_valid && check_clear && check_far;
  assign beam_votes = watch_votes[check_beam];
  assign beam_sum = watch_sum[check_beam];
  assign beam_count = watch_count[check_beam];
  assign live[0] = beam_votes[0] != 3'd0;
  assign live[1] = beam_votes[1] != 3'd0;
  // the first candidate with votes that the sample agrees with takes it
  assign join_slot[0] = far_now && live[0] && check_agree[0];
  assign join_slot[1] = far_now && live[1] && check_agree[1] && !join_slot[0];
  // else it starts a candidate in the first slot without votes
  assign start[0] = far_now && !join_slot[1] && !live[0];
  assign start[1] = far_now && !join_slot[0] && live[0] && !live[1];
  // else it takes a vote from each
  assign drop = far_now && live[0] && live[1] && !check_agree[0] && !check_agree[1];
  assign counted = join_slot | start;

  for (genvar c = 0; c < 2; c++) begin : g_slot_next
    assign sum_next[c] = start[c] ? 10'(check_value) : beam_sum[c] + 10'(check_value);
    assign count_next[c] = start[c] ? 3'd1 : beam_count[c] + 3'd1;
    assign votes_next[c] = start[c] ? 3'd1 : (drop ? beam_votes[c] - 3'd1 : beam_votes[c] + 3'd1);
  end

  assign balance_next = watch_balance[check_beam] + (check_near_lk ? 8'd1 : 8'hff);
  assign deviation_added = watch_deviation[check_beam] + {{4{check_offset[8]}}, check_offset};
  assign deviation_next = check_near_la ? deviation_added : watch_deviation[check_beam];
  assign fourth = (join_slot[0] && beam_count[0] == 3'd3) || (join_slot[1] && beam_count[1] == 3'd3);
  assign done = check_valid && (fourth || check_last);

  for (genvar b = 0; b < 4; b++) begin : g_watch

    logic       watch_clk;
    logic       own_arm;
    logic       own_step;
    logic       own_armed;
    logic       own_is_ab;
    logic [2:0] own_d0_mod_five;
    logic [7:0] own_la;
    logic [7:0] own_lk;
    logic [1:0][7:0] own_center;
    logic [1:0][2:0] own_votes;
    logic [1:0][9:0] own_sum;
    logic [1:0][2:0] own_count;
    logic [7:0] own_balance;
    logic [12:0] own_deviation;

    assign own_arm = arm && s2_beam == 2'(b);
    assign own_step = check_valid && check_beam == 2'(b);

    msd_clock_gate u_gate (
      .clk         (clk),
      .enable      (own_arm || own_step),
      .test_enable (scan_en),
      .gclk        (watch_clk)
    );

    always_ff @(posedge watch_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_armed <= 1'b0;
        own_is_ab <= 1'b0;
        own_d0_mod_five <= '0;
        own_la <= '0;
        own_lk <= '0;
        own_center <= '0;
        own_votes <= '0;
        own_sum <= '0;
        own_count <= '0;
        own_balance <= '0;
        own_deviation <= '0;
      end else if (own_arm) begin
        own_armed <= 1'b1;
        own_is_ab <= lab_missing;
        own_d0_mod_five <= s2_d0_mod_five;
        own_la <= s2_la;
        own_lk <= lb_missing ? lab_mean : lb_mean;
        own_center <= '0;
        own_votes <= '0;
        own_sum <= '0;
        own_count <= '0;
        own_balance <= '0;
        own_deviation <= '0;
      end else if (own_step) begin
        if (done) begin
          own_armed <= 1'b0;
        end
        for (int c = 0; c < 2; c++) begin
          if (start[c]) begin
            own_center[c] <= check_value;
          end
          if (counted[c] || drop) begin
            own_votes[c] <= votes_next[c];
          end
          if (counted[c]) begin
            own_sum[c] <= sum_next[c];
            own_count[c] <= count_next[c];
          end
        end
        if (check_clear) begin
          own_balance <= balance_next;
          own_deviation <= deviation_next;
        end
      end
    end

    assign watch_armed[b] = own_armed;
    assign watch_is_ab[b] = own_is_ab;
    assign watch_d0_mod_five[b] = own_d0_mod_five;
    assign watch_la[b] = own_la;
    assign watch_lk[b] = own_lk;
    assign watch_center[b] = own_center;
    assign watch_votes[b] = own_votes;
    assign watch_sum[b] = own_sum;
    assign watch_count[b] = own_count;
    assign watch_balance[b] = own_balance;
    assign watch_deviation[b] = own_deviation;

  end

  // the level: the mean of four agreeing samples, or else LK, or the
  // rounded mean of the candidate with more samples (the first on a tie)
  // when it holds every sample off LK, or LA
  // moved by deviation / 2^(k - 1), rounded and at most the margin, where
  // 2^k is the smallest power of two at or above -balance
  logic        final_valid;
  logic [1:0]  final_beam;
  logic        final_is_ab;
  logic        final_agreed;
  logic        final_candidate;
  logic        final_three;
  logic [9:0]  final_sum;
  logic        final_near_lk;
  logic [7:0]  final_la;
  logic [7:0]  final_lk;
  logic [4:0]  final_margin;
  logic [12:0] final_deviation;
  logic [6:0]  final_divisor;
  logic [7:0]  balance_end;
  logic [7:0]  balance_size;
  logic [1:0][9:0] slot_sum_end;
  logic [1:0][2:0] slot_count_end;
  logic        second_end;
  logic [9:0]  sum_end;
  logic [2:0]  count_end;
  logic        near_lk_end;

  logic [7:0]  la_checked;

  assign balance_end = check_clear ? balance_next : watch_balance[check_beam];
  assign balance_size = 8'd0 - balance_end;
  assign la_checked = watch_la[check_beam];
  // the candidates as the watch ends, with its last sample counted; the
  // one with more samples, the first on a tie (the counted one on a fourth)
  for (genvar c = 0; c < 2; c++) begin : g_slot_end
    assign slot_sum_end[c] = counted[c] ? sum_next[c] : beam_sum[c];
    assign slot_count_end[c] = counted[c] ? count_next[c] : beam_count[c];
  end
  assign second_end = slot_count_end[1] > slot_count_end[0];
  assign sum_end = second_end ? slot_sum_end[1] : slot_sum_end[0];
  assign count_end = second_end ? slot_count_end[1] : slot_count_end[0];
  assign near_lk_end = signed'(balance_end) >= -8'sd4;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      final_valid <= 1'b0;
      final_beam <= '0;
      final_is_ab <= 1'b0;
      final_agreed <= 1'b0;
      final_candidate <= 1'b0;
      final_three <= 1'b0;
      final_sum <= '0;
      final_near_lk <= 1'b0;
      final_la <= '0;
      final_lk <= '0;
      final_margin <= '0;
      final_deviation <= '0;
      final_divisor <= '0;
    end else begin
      final_valid <= done;
      final_beam <= check_beam;
      final_is_ab <= watch_is_ab[check_beam];
      final_agreed <= fourth;
      final_candidate <= signed'(balance_end) <= -8'sd4 && count_end >= 3'd2
                         && {4'd0, count_end, 1'b0} >= balance_size;
      final_three <= count_end == 3'd3;
      final_sum <= sum_end;
      final_near_lk <= near_lk_end;
      final_la <= la_checked;
      final_lk <= watch_lk[check_beam];
      final_margin <= la_checked[7:3];
      final_deviation <= check_clear ? deviation_next : watch_deviation[check_beam];
      final_divisor <= 7'(8'd0 - balance_end);
    end
  end

  // The mean and LK are settled here. Otherwise the deviation's size is
  // shifted right by k - 2 (k is 3 to 7 for a divisor of 5 to 120), which
  // leaves the step in half units, at most 63.
  logic        final_below;
  logic [12:0] deviation_size;
  logic [2:0]  divisor_order;
  logic [12:0] step_halves_wide;
  logic        settled;
  logic [7:0]  settled_level;

  assign final_below = final_deviation[12];
  assign deviation_size = final_below ? 13'd0 - final_deviation : final_deviation;

  always_comb begin
    divisor_order = 3'd7;
    for (int order = 6; order >= 3; order--) begin
      if (final_divisor <= 7'(1 << order)) begin
        divisor_order = 3'(order);
      end
    end
  end

  assign step_halves_wide = deviation_size >> (divisor_order - 3'd2);
  assign settled = final_agreed || final_near_lk || final_candidate;

  // rounded means of four, three and two samples: (sum + 1) / 3 as
  // (sum + 1) x 683 / 2048, exact for sums up to 765
  logic [9:0]  sum_plus_one;
  logic [20:0] third_wide;
  logic [7:0]  mean_candidate;

  assign sum_plus_one = final_sum + 10'd1;
  assign third_wide = 21'(sum_plus_one) * 21'd683;
  assign mean_candidate = final_three ? third_wide[18:11] : sum_plus_one[8:1];

  always_comb begin
    if (final_agreed) begin
      settled_level = 8'((11'(final_sum) + 11'd2) >> 2);
    end else if (final_candidate) begin
      settled_level = mean_candidate;
    end else begin
      settled_level = final_lk;
    end
  end

  logic       step_valid;
  logic [1:0] step_beam;
  logic       step_is_ab;
  logic       step_settled;
  logic [7:0] step_level;
  logic [4:0] step_margin;
  logic       step_below;
  logic [5:0] step_halves;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      step_valid <= 1'b0;
      step_beam <= '0;
      step_is_ab <= 1'b0;
      step_settled <= 1'b0;
      step_level <= '0;
      step_margin <= '0;
      step_below <= 1'b0;
      step_halves <= '0;
    end else begin
      step_valid <= final_valid;
      step_beam <= final_beam;
      step_is_ab <= final_is_ab;
      step_settled <= settled;
      step_level <= settled ? settled_level : final_la;
      step_margin <= final_margin;
      step_below <= final_below;
      step_halves <= (step_halves_wide > 13'd63) ? 6'd63 : step_halves_wide[5:0];
    end
  end

  logic [5:0] step_rounded;
  logic [4:0] step_size;
  logic [8:0] level_above;
  logic [7:0] level_next;

  assign step_rounded = 6'((7'(step_halves) + 7'd1) >> 1);
  assign step_size = (step_rounded > 6'(step_margin)) ? step_margin : step_rounded[4:0];
  assign level_above = 9'(step_level) + 9'(step_size);

  always_comb begin
    if (step_settled) begin
      level_next = step_level;
    end else if (step_below) begin
      level_next = step_level - 8'(step_size);
    end else begin
      level_next = level_above[8] ? 8'hff : level_above[7:0];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      level_valid <= 1'b0;
      level_beam <= '0;
      level_is_ab <= 1'b0;
      level_value <= '0;
    end else begin
      level_valid <= step_valid;
      level_beam <= step_beam;
      level_is_ab <= step_is_ab;
      level_value <= level_next;
    end
  end

endmodule
