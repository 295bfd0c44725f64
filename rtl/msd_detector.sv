// The detector looks for preambles in the four beams with one shared
// datapath. Every beam keeps its last 50 samples and the ten chip sums of
// that window, clocked only by its own samples, so when sample n arrives
// the stored sums are those of the candidate q = n - 50. Stages 1 to 3
// score q and decide it against the beam's state, which is read and
// written in one cycle, so samples may come in any cycle. When a pair is
// found, stages 4 to 6 read B's first 50 samples from the beam's history,
// sort the samples of B's pulses by whether A is on under them and add
// them up for the estimator. When an A is opened, the same stages add A's
// clear pulse samples into the beam's level sum. While B is open, stage 3
// passes B's samples 80 to 279 to the estimator, which measures a level
// that no level sample shows.
module msd_detector (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [1:0]  sample_beam,
  input  logic [7:0]  sample_value,
  input  logic [15:0] sample_time,

  input  logic        enable,
  input  logic [7:0]  threshold,
  input  logic [31:0] stamp,

  output logic        pair_valid,
  output logic [1:0]  pair_beam,
  output logic [15:0] pair_ta,
  output logic [10:0] pair_d0,
  output logic [11:0] pair_level_a_sum,
  output logic [11:0] pair_level_b_sum,
  output logic [3:0]  pair_level_b_count,
  output logic [11:0] pair_level_ab_sum,
  output logic [3:0]  pair_level_ab_count,
  output logic [13:0] pair_score,
  output logic [13:0] pair_score_next,
  output logic [31:0] pair_stamp,
  output logic        single_found,

  output logic        watch_valid,
  output logic [1:0]  watch_beam,
  output logic [2:0]  watch_phase,
  output logic        watch_last,
  output logic [7:0]  watch_value
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] A_OPEN = 2'd1;
  localparam logic [1:0] B_OPEN = 2'd2;

  localparam logic [15:0] REPLY_LENGTH = 16'd1200;
  localparam logic [23:0] TICK_WRAP = 24'd10_000_000;
  localparam logic [23:0] STAMP_LEAD = 24'd51;

  // B's samples 80 to 279 are those of age 30 to 229 at stage 3
  localparam logic [15:0] WATCH_FIRST = 16'd30;
  localparam logic [15:0] WATCH_LAST = 16'd229;

  // history and chip sums of every beam
  logic [3:0][49:0][7:0]  history;
  logic [3:0][9:0][10:0]  chip_sum;
  logic [9:0][10:0]       chip_next;

  // scan_en holds every gate open while the chains shift. In capture the
  // gates keep their functional enables.
  for (genvar b = 0; b < 4; b++) begin : g_beam

    logic             beam_clk;
    logic [49:0][7:0] own_history;
    logic [9:0][10:0] own_chip_sum;

    msd_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid && sample_beam == 2'(b)),
      .test_enable (scan_en),
      .gclk        (beam_clk)
    );

    always_ff @(posedge beam_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_history <= '0;
        own_chip_sum <= '0;
      end else begin
        own_history <= {own_history[48:0], sample_value};
        own_chip_sum <= chip_next;
      end
    end

    assign history[b] = own_history;
    assign chip_sum[b] = own_chip_sum;

  end

  // stage 1: move the sums on by one sample
  // edge_sample[k] is the sample at q + 5k, and edge_sample[10] is sample n.
  logic [49:0][7:0] beam_history;
  logic [7:0]       edge_sample [11];
  logic [9:0][10:0] chip_now;
  logic [10:0] rise_now;
  logic [10:0] fall_now;

  always_comb begin
    beam_history = history[sample_beam];
    for (int k = 0; k < 10; k++) begin
      edge_sample[k] = beam_history[49-5*k];
    end
    edge_sample[10] = sample_value;
    chip_now = chip_sum[sample_beam];
    for (int i = 0; i < 10; i++) begin
      chip_next[i] = chip_now[i] + 11'(edge_sample[i+1]) - 11'(edge_sample[i]);
    end
  end

  // The score of q + 1 differs from that of q by the edge samples with
  // weights -1, 2, -2, 2, 0, 0, 0, -2, 2, -2, 1.
  assign rise_now = 11'(edge_sample[10]) + 11'({edge_sample[1], 1'b0})
                  + 11'({edge_sample[3], 1'b0}) + 11'({edge_sample[8], 1'b0});
  assign fall_now = 11'(edge_sample[0]) + 11'({edge_sample[2], 1'b0})
                  + 11'({edge_sample[7], 1'b0}) + 11'({edge_sample[9], 1'b0});

  // Smallest on chip and largest off chip of each half of the candidate.
  // They are taken here so that stage 2 is left with one compare.
  function automatic logic [10:0] largest_of_three(input logic [10:0] first,
                                                   input logic [10:0] second,
                                                   input logic [10:0] third);
    logic first_over_second;
    logic first_over_third;
    logic second_over_third;
    first_over_second = first > second;
    first_over_third = first > third;
    second_over_third = second > third;
    if (first_over_second && first_over_third) begin
      return first;
    end
    if (!first_over_second && second_over_third) begin
      return second;
    end
    return third;
  endfunction

  logic [10:0] on_min_low_now;
  logic [10:0] on_min_high_now;
  logic [10:0] off_max_low_now;
  logic [10:0] off_max_high_now;

  assign on_min_low_now = (chip_now[0] < chip_now[2]) ? chip_now[0] : chip_now[2];
  assign on_min_high_now = (chip_now[7] < chip_now[9]) ? chip_now[7] : chip_now[9];
  assign off_max_low_now = largest_of_three(chip_now[1], chip_now[3], chip_now[4]);
  assign off_max_high_now = largest_of_three(chip_now[5], chip_now[6], chip_now[8]);

  logic        s1_valid;
  logic [1:0]  s1_beam;
  logic [15:0] s1_q;
  logic [7:0]  s1_value;
  logic [10:0] s1_chip [10];
  logic [11:0] s1_delta;
  logic [10:0] s1_on_min_low;
  logic [10:0] s1_on_min_high;
  logic [10:0] s1_off_max_low;
  logic [10:0] s1_off_max_high;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s1_valid <= 1'b0;
      s1_beam <= '0;
      s1_q <= '0;
      s1_value <= '0;
      s1_delta <= '0;
      s1_on_min_low <= '0;
      s1_on_min_high <= '0;
      s1_off_max_low <= '0;
      s1_off_max_high <= '0;
      for (int i = 0; i < 10; i++) begin
        s1_chip[i] <= '0;
      end
    end else begin
      s1_valid <= sample_valid;
      s1_beam <= sample_beam;
      s1_q <= sample_time - 16'd50;
      s1_value <= sample_value;
      s1_delta <= 12'(rise_now) - 12'(fall_now);
      s1_on_min_low <= on_min_low_now;
      s1_on_min_high <= on_min_high_now;
      s1_off_max_low <= off_max_low_now;
      s1_off_max_high <= off_max_high_now;
      for (int i = 0; i < 10; i++) begin
        s1_chip[i] <= chip_now[i];
      end
    end
  end

  // stage 2: scores and level tests of q
  logic [7:0]  threshold_used;
  logic [10:0] threshold_five;

  assign threshold_used = (threshold == 8'd0) ? 8'd1 : threshold;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      threshold_five <= '0;
    end else begin
      threshold_five <= 11'(threshold_used) + 11'({threshold_used, 2'b00});
    end
  end

  logic [12:0]        on_sum_now;
  logic [12:0]        off_sum_now;
  logic signed [13:0] score_now;
  logic signed [13:0] score_next_now;
  logic [10:0]        on_min_now;
  logic               strong_now;
  logic               clean_now;

  always_comb begin
    on_sum_now = 13'(s1_chip[0]) + 13'(s1_chip[2]) + 13'(s1_chip[7]) + 13'(s1_chip[9]);
    off_sum_now = 13'(s1_chip[1]) + 13'(s1_chip[3]) + 13'(s1_chip[4])
                + 13'(s1_chip[5]) + 13'(s1_chip[6]) + 13'(s1_chip[8]);
    score_now = signed'(14'(on_sum_now)) - signed'(14'(off_sum_now));
    score_next_now = signed'(14'(on_sum_now)) - signed'(14'(off_sum_now)) + 14'(signed'(s1_delta));
  end

  // 2 x off_max <= on_min holds exactly when it holds for every pairing of
  // an off half with an on half, so the four compares run side by side.
  assign on_min_now = (s1_on_min_low < s1_on_min_high) ? s1_on_min_low : s1_on_min_high;
  assign strong_now = s1_on_min_low >= threshold_five && s1_on_min_high >= threshold_five;
  assign clean_now = {s1_off_max_low, 1'b0} <= 12'(s1_on_min_low)
                  && {s1_off_max_low, 1'b0} <= 12'(s1_on_min_high)
                  && {s1_off_max_high, 1'b0} <= 12'(s1_on_min_low)
                  && {s1_off_max_high, 1'b0} <= 12'(s1_on_min_high);

  logic               s2_valid;
  logic [1:0]         s2_beam;
  logic [15:0]        s2_q;
  logic [7:0]         s2_value;
  logic signed [13:0] s2_score;
  logic signed [13:0] s2_score_next;
  logic               s2_strong;
  logic               s2_clean;
  logic [10:0]        s2_on_min;
  logic [12:0]        s2_on_sum;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s2_valid <= 1'b0;
      s2_beam <= '0;
      s2_q <= '0;
      s2_value <= '0;
      s2_score <= '0;
      s2_score_next <= '0;
      s2_strong <= 1'b0;
      s2_clean <= 1'b0;
      s2_on_min <= '0;
      s2_on_sum <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_beam <= s1_beam;
      s2_q <= s1_q;
      s2_value <= s1_value;
      s2_score <= score_now;
      s2_score_next <= score_next_now;
      s2_strong <= strong_now;
      s2_clean <= clean_now;
      s2_on_min <= on_min_now;
      s2_on_sum <= on_sum_now;
    end
  end

  // stage 3: beam state
  logic [3:0][1:0]  beam_state;
  logic [3:0][15:0] beam_start;
  logic [3:0][12:0] beam_on_sum;
  logic [3:0][14:0] beam_on_sum3;
  logic [3:0][31:0] beam_stamp;
  logic [3:0][11:0] beam_level_a_sum;

  logic [1:0]  state;
  logic [15:0] start;
  logic [15:0] age;
  logic        live;
  logic        a_open;
  logic        run_out;
  logic        peak;
  logic        pass_a;
  logic        pass_b;
  logic        open_a;
  logic        found_b;

  assign state = beam_state[s2_beam];
  assign start = beam_start[s2_beam];
  assign age = s2_q - start;
  assign live = age < REPLY_LENGTH;
  assign a_open = state == A_OPEN && live;
  assign run_out = state != IDLE && !live;

  assign peak = s2_score >= s2_score_next;
  assign pass_a = s2_strong && s2_clean;
  assign pass_b = s2_strong && {1'b0, s2_on_min, 3'b000} >= beam_on_sum3[s2_beam];

  assign open_a = s2_valid && enable && (state == IDLE || run_out) && pass_a && peak;
  assign found_b = s2_valid && enable && a_open && age != 16'd0 && pass_b && peak;

  // three times A's on_sum, kept for the B test
  logic [14:0] on_sum3;

  assign on_sum3 = 15'({s2_on_sum, 1'b0}) + 15'(s2_on_sum);

  // time stamp of A's first sample
  logic [31:0] stamp_lead;

  always_comb begin
    if (stamp[23:0] < STAMP_LEAD) begin
      stamp_lead = {stamp[31:24] - 8'd1, stamp[23:0] + TICK_WRAP - STAMP_LEAD};
    end else begin
      stamp_lead = {stamp[31:24], stamp[23:0] - STAMP_LEAD};
    end
  end

  // Each beam's state is clocked only when it changes, with A's figures
  // on a second gate that opens only when A is opened.
  logic       state_change;
  logic [1:0] state_next;

  assign state_change = open_a || found_b || (s2_valid && run_out);
  assign state_next = open_a ? A_OPEN : (found_b ? B_OPEN : IDLE);

  for (genvar b = 0; b < 4; b++) begin : g_state

    logic        state_clk;
    logic        figures_clk;
    logic [1:0]  own_state;
    logic [15:0] own_start;
    logic [12:0] own_on_sum;
    logic [14:0] own_on_sum3;
    logic [31:0] own_stamp;

    msd_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_change && s2_beam == 2'(b)),
      .test_enable (scan_en),
      .gclk        (state_clk)
    );

    msd_clock_gate u_figures_gate (
      .clk         (clk),
      .enable      (open_a && s2_beam == 2'(b)),
      .test_enable (scan_en),
      .gclk        (figures_clk)
    );

    always_ff @(posedge state_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_state <= IDLE;
        own_start <= '0;
      end else begin
        own_state <= state_next;
        own_start <= s2_q;
      end
    end

    always_ff @(posedge figures_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_on_sum <= '0;
        own_on_sum3 <= '0;
        own_stamp <= '0;
      end else begin
        own_on_sum <= s2_on_sum;
        own_on_sum3 <= on_sum3;
        own_stamp <= stamp_lead;
      end
    end

    assign beam_state[b] = own_state;
    assign beam_start[b] = own_start;
    assign beam_on_sum[b] = own_on_sum;
    assign beam_on_sum3[b] = own_on_sum3;
    assign beam_stamp[b] = own_stamp;

  end

  // A's half level: a sample x reads below half of A's level when
  // 40 x < on_sum_A, that is when x < ceil(on_sum_A / 40). The bound is
  // ((on_sum_A + 39) / 8) * 205 / 1024, exact for every on_sum_A up to
  // 8,152, well above the 5,100 of twenty full-scale samples.
  function automatic logic [7:0] half_level_bound(input logic [12:0] on_sum);
    logic [10:0] eighths;
    logic [17:0] product;
    eighths = 11'((14'(on_sum) + 14'd39) >> 3);
    product = 18'(eighths) * 18'd205;
    return 8'(product >> 10);
  endfunction

  // The level samples read zero unless a pair was found or an A opened,
  // which keeps stages 5 and 6 quiet between them. The partners take their
  // own copy of the beam select, so that each copy drives half the window.
  // An opened A goes down stages 4 to 6 with d0 = 0, where A's pulse
  // samples are exactly the level samples with A on, so its level sum
  // comes out as the A-on sum of twelve samples.
  logic        s3_valid;
  logic        s3_a_valid;
  logic [1:0]  s3_beam;
  logic [3:0]  s3_level_select;
  logic [3:0]  s3_partner_select;
  logic [15:0] s3_ta;
  logic [10:0] s3_d0;
  logic [7:0]  s3_half_level;
  logic [13:0] s3_score;
  logic [13:0] s3_score_next;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s3_valid <= 1'b0;
      s3_a_valid <= 1'b0;
      s3_beam <= '0;
      s3_level_select <= '0;
      s3_partner_select <= '0;
      s3_ta <= '0;
      s3_d0 <= '0;
      s3_half_level <= '0;
      s3_score <= '0;
      s3_score_next <= '0;
      single_found <= 1'b0;
    end else begin
      s3_valid <= found_b;
      s3_a_valid <= open_a;
      single_found <= s2_valid && run_out && state == A_OPEN;
      s3_beam <= s2_beam;
      s3_level_select <= (found_b || open_a) ? 4'b0001 << s2_beam : 4'b0000;
      s3_partner_select <= 4'b0001 << s2_beam;
      s3_ta <= start;
      s3_d0 <= open_a ? 11'd0 : age[10:0];
      s3_half_level <= half_level_bound(beam_on_sum[s2_beam]);
      s3_score <= s2_score;
      s3_score_next <= s2_score_next;
    end
  end

  // B's samples for the estimator's missing level. A sample's age is its
  // offset o from tB less 50, so o modulo 5 is age modulo 5, and 16 is 1
  // modulo 5.
  logic       watch_now;
  logic [4:0] age_nibbles;

  assign watch_now = s2_valid && state == B_OPEN && age >= WATCH_FIRST && age <= WATCH_LAST;
  assign age_nibbles = 5'(age[7:4]) + 5'(age[3:0]);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      watch_valid <= 1'b0;
      watch_beam <= '0;
      watch_phase <= '0;
      watch_last <= 1'b0;
      watch_value <= '0;
    end else begin
      watch_valid <= watch_now;
      watch_beam <= s2_beam;
      watch_phase <= 3'(age_nibbles % 5'd5);
      watch_last <= age == WATCH_LAST;
      watch_value <= s2_value;
    end
  end

  // stage 4: read B's window and sort its level samples
  // The pair's beam took its deciding sample three cycles ago, and the
  // beam's next sample is at least four cycles after that one, so its
  // history still holds q + 1 to q + 50 here. Sample q + o sits at
  // history[50 - o].
  logic [49:0][7:0] level_window;
  logic [49:0][7:0] partner_window;

  always_comb begin
    level_window = '0;
    partner_window = '0;
    for (int b = 0; b < 4; b++) begin
      level_window = level_window | (history[b] & {400{s3_level_select[b]}});
      partner_window = partner_window | (history[b] & {400{s3_partner_select[b]}});
    end
  end

  logic [5:0] nibble_sum;
  logic [2:0] d0_mod_five;
  logic [3:0] d0_mod_ten;

  // 16 is 1 modulo 5, so the nibbles of d0 add up to d0 modulo 5
  assign nibble_sum = 6'(s3_d0[3:0]) + 6'(s3_d0[7:4]) + 6'(s3_d0[10:8]);
  assign d0_mod_five = 3'(nibble_sum % 6'd5);
  assign d0_mod_ten = (d0_mod_five[0] == s3_d0[0]) ? 4'(d0_mod_five) : 4'(d0_mod_five) + 4'd5;

  // A sample at o = 5i + k, r = d0 + o, is a level sample when k and r
  // modulo 5 are both 1, 2 or 3, so that no chip edge of either reply,
  // half a sample early or late, falls inside it. That leaves one to three
  // of each chip's samples, which the three slots of a chip take in
  // order, by d0 modulo 5; a slot of 0 is empty.
  logic [2:0][2:0] slot_phase;

  always_comb begin
    case (d0_mod_five)
      3'd0: slot_phase = {3'd3, 3'd2, 3'd1};
      3'd1: slot_phase = {3'd0, 3'd2, 3'd1};
      3'd2: slot_phase = {3'd0, 3'd0, 3'd1};
      3'd3: slot_phase = {3'd0, 3'd0, 3'd3};
      default: slot_phase = {3'd0, 3'd3, 3'd2};
    endcase
  end

  logic [3:0][2:0][7:0] slot_sample;
  logic [3:0][2:0]      slot_ab;
  logic [3:0][2:0]      slot_b;

  for (genvar c = 0; c < 4; c++) begin : g_level_chip

    localparam int CHIP = (c == 0) ? 0 : (c == 1) ? 2 : (c == 2) ? 7 : 9;

    logic [3:1][7:0] sample;
    logic [3:1]      a_on;
    logic [3:1]      usable;

    for (genvar k = 1; k < 4; k++) begin : g_sample

      localparam int OFFSET = 5 * CHIP + k;

      logic first_chip;
      logic before_data;
      logic after_end;
      logic in_pulse;

      assign sample[k] = level_window[50-OFFSET];

      // r = d0 + OFFSET counts from A's start
      assign first_chip = (int'(d0_mod_ten) + OFFSET % 10) % 10 < 5;
      assign before_data = int'(s3_d0) < 80 - OFFSET;
      assign after_end = int'(s3_d0) >= 1200 - OFFSET;
      assign in_pulse = int'(s3_d0) < 5 - OFFSET
                     || (int'(s3_d0) >= 10 - OFFSET && int'(s3_d0) < 15 - OFFSET)
                     || (int'(s3_d0) >= 35 - OFFSET && int'(s3_d0) < 40 - OFFSET)
                     || (int'(s3_d0) >= 45 - OFFSET && int'(s3_d0) < 50 - OFFSET);

      // Inside A's data the partner, five samples on in the first chip of
      // A's bit or five back in the second, tells whether A is on. It
      // always lies in one of B's off chips, and lies outside the window
      // only for the outer half of chips 0 and 9.
      if (OFFSET + 5 <= 50 && OFFSET - 5 >= 1) begin : g_both
        assign usable[k] = 1'b1;
        assign a_on[k] = before_data ? in_pulse
                       : after_end ? 1'b0
                       : first_chip ? partner_window[45-OFFSET] < s3_half_level
                       : partner_window[55-OFFSET] < s3_half_level;
      end else if (OFFSET + 5 <= 50) begin : g_later
        assign usable[k] = before_data || after_end || first_chip;
        assign a_on[k] = before_data ? in_pulse
                       : !after_end && partner_window[45-OFFSET] < s3_half_level;
      end else begin : g_earlier
        assign usable[k] = before_data || after_end || !first_chip;
        assign a_on[k] = before_data ? in_pulse
                       : !after_end && partner_window[55-OFFSET] < s3_half_level;
      end

    end

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      always_comb begin
        slot_sample[c][slot] = '0;
        slot_ab[c][slot] = 1'b0;
        slot_b[c][slot] = 1'b0;
        for (int k = 1; k < 4; k++) begin
          if (int'(slot_phase[slot]) == k) begin
            slot_sample[c][slot] = sample[k];
            slot_ab[c][slot] = usable[k] && a_on[k];
            slot_b[c][slot] = usable[k] && !a_on[k];
          end
        end
      end
    end

  end

  logic                 s4_valid;
  logic                 s4_a_valid;
  logic [1:0]           s4_beam;
  logic [15:0]          s4_ta;
  logic [10:0]          s4_d0;
  logic [13:0]          s4_score;
  logic [13:0]          s4_score_next;
  logic [3:0][2:0][7:0] s4_slot_sample;
  logic [3:0][2:0]      s4_slot_ab;
  logic [3:0][2:0]      s4_slot_b;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s4_valid <= 1'b0;
      s4_a_valid <= 1'b0;
      s4_beam <= '0;
      s4_ta <= '0;
      s4_d0 <= '0;
      s4_score <= '0;
      s4_score_next <= '0;
      s4_slot_sample <= '0;
      s4_slot_ab <= '0;
      s4_slot_b <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_a_valid <= s3_a_valid;
      s4_beam <= s3_beam;
      s4_ta <= s3_ta;
      s4_d0 <= s3_d0;
      s4_score <= s3_score;
      s4_score_next <= s3_score_next;
      s4_slot_sample <= slot_sample;
      s4_slot_ab <= slot_ab;
      s4_slot_b <= slot_b;
    end
  end

  // stage 5: level sums of each of B's on chips
  logic [3:0][9:0] chip_ab_sum;
  logic [3:0][9:0] chip_b_sum;
  logic [3:0][1:0] chip_ab_count;
  logic [3:0][1:0] chip_b_count;

  for (genvar c = 0; c < 4; c++) begin : g_chip_sum

    logic [2:0][7:0] ab_term;
    logic [2:0][7:0] b_term;

    for (genvar slot = 0; slot < 3; slot++) begin : g_term
      assign ab_term[slot] = s4_slot_sample[c][slot] & {8{s4_slot_ab[c][slot]}};
      assign b_term[slot] = s4_slot_sample[c][slot] & {8{s4_slot_b[c][slot]}};
    end

    assign chip_ab_sum[c] = 10'(ab_term[0]) + 10'(ab_term[1]) + 10'(ab_term[2]);
    assign chip_b_sum[c] = 10'(b_term[0]) + 10'(b_term[1]) + 10'(b_term[2]);
    assign chip_ab_count[c] = 2'(s4_slot_ab[c][0]) + 2'(s4_slot_ab[c][1]) + 2'(s4_slot_ab[c][2]);
    assign chip_b_count[c] = 2'(s4_slot_b[c][0]) + 2'(s4_slot_b[c][1]) + 2'(s4_slot_b[c][2]);

  end

  logic            s5_valid;
  logic            s5_a_valid;
  logic [1:0]      s5_beam;
  logic [15:0]     s5_ta;
  logic [10:0]     s5_d0;
  logic [13:0]     s5_score;
  logic [13:0]     s5_score_next;
  logic [3:0][9:0] s5_chip_ab_sum;
  logic [3:0][9:0] s5_chip_b_sum;
  logic [3:0][1:0] s5_chip_ab_count;
  logic [3:0][1:0] s5_chip_b_count;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s5_valid <= 1'b0;
      s5_a_valid <= 1'b0;
      s5_beam <= '0;
      s5_ta <= '0;
      s5_d0 <= '0;
      s5_score <= '0;
      s5_score_next <= '0;
      s5_chip_ab_sum <= '0;
      s5_chip_b_sum <= '0;
      s5_chip_ab_count <= '0;
      s5_chip_b_count <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_a_valid <= s4_a_valid;
      s5_beam <= s4_beam;
      s5_ta <= s4_ta;
      s5_d0 <= s4_d0;
      s5_score <= s4_score;
      s5_score_next <= s4_score_next;
      s5_chip_ab_sum <= chip_ab_sum;
      s5_chip_b_sum <= chip_b_sum;
      s5_chip_ab_count <= chip_ab_count;
      s5_chip_b_count <= chip_b_count;
    end
  end

  // stage 6: level sums and counts of the pair
  logic [11:0] level_ab_sum;
  logic [11:0] level_b_sum;
  logic [3:0]  level_ab_count;
  logic [3:0]  level_b_count;

  assign level_ab_sum = 12'(s5_chip_ab_sum[0]) + 12'(s5_chip_ab_sum[1])
                      + 12'(s5_chip_ab_sum[2]) + 12'(s5_chip_ab_sum[3]);
  assign level_b_sum = 12'(s5_chip_b_sum[0]) + 12'(s5_chip_b_sum[1])
                     + 12'(s5_chip_b_sum[2]) + 12'(s5_chip_b_sum[3]);
  assign level_ab_count = 4'(s5_chip_ab_count[0]) + 4'(s5_chip_ab_count[1])
                        + 4'(s5_chip_ab_count[2]) + 4'(s5_chip_ab_count[3]);
  assign level_b_count = 4'(s5_chip_b_count[0]) + 4'(s5_chip_b_count[1])
                       + 4'(s5_chip_b_count[2]) + 4'(s5_chip_b_count[3]);

  // A's level sum, kept in the beam's registers three cycles after A is
  // opened. A B is decided at least four cycles after A is opened, so its
  // pair report reads the new sum.
  for (genvar b = 0; b < 4; b++) begin : g_level_a

    logic        level_a_clk;
    logic [11:0] own_level_a_sum;

    msd_clock_gate u_gate (
      .clk         (clk),
      .enable      (s5_a_valid && s5_beam == 2'(b)),
      .test_enable (scan_en),
      .gclk        (level_a_clk)
    );

    always_ff @(posedge level_a_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_level_a_sum <= '0;
      end else begin
        own_level_a_sum <= level_ab_sum;
      end
    end

    assign beam_level_a_sum[b] = own_level_a_sum;

  end

  // pair report
  // A's figures stay in the beam's registers until the beam opens its next
  // A, at least 1,200 samples after B, so they are read here again rather
  // than carried down the stages.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pair_valid <= 1'b0;
      pair_beam <= '0;
      pair_ta <= '0;
      pair_d0 <= '0;
      pair_level_a_sum <= '0;
      pair_level_b_sum <= '0;
      pair_level_b_count <= '0;
      pair_level_ab_sum <= '0;
      pair_level_ab_count <= '0;
      pair_score <= '0;
      pair_score_next <= '0;
      pair_stamp <= '0;
    end else begin
      pair_valid <= s5_valid;
      pair_beam <= s5_beam;
      pair_ta <= s5_ta;
      pair_d0 <= s5_d0;
      pair_level_a_sum <= beam_level_a_sum[s5_beam];
      pair_level_b_sum <= level_b_sum;
      pair_level_b_count <= level_b_count;
      pair_level_ab_sum <= level_ab_sum;
      pair_level_ab_count <= level_ab_count;
      pair_score <= s5_score;
      pair_score_next <= s5_score_next;
      pair_stamp <= beam_stamp[s5_beam];
    end
  end

endmodule
