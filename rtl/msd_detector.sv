// The detector looks for preambles in the four beams with one shared
// datapath. Every beam keeps its last 50 samples and the ten chip sums of
// that window, clocked only by its own samples, so when sample n arrives
// the stored sums are those of the candidate q = n - 50. The first stage
// moves the sums on to q + 1 and takes q's extreme chips in each half, the
// second scores q and finishes its level tests, and the third decides q
// against the beam's state, which is read and written in one cycle, so
// samples may come in any cycle.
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
  output logic [12:0] pair_on_sum_a,
  output logic [43:0] pair_b_on,
  output logic [13:0] pair_score,
  output logic [13:0] pair_score_next,
  output logic [31:0] pair_stamp,
  output logic        single_found
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] A_OPEN = 2'd1;
  localparam logic [1:0] B_OPEN = 2'd2;

  localparam logic [15:0] REPLY_LENGTH = 16'd1200;
  localparam logic [23:0] TICK_WRAP = 24'd10_000_000;
  localparam logic [23:0] STAMP_LEAD = 24'd51;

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
  logic signed [13:0] s2_score;
  logic signed [13:0] s2_score_next;
  logic               s2_strong;
  logic               s2_clean;
  logic [10:0]        s2_on_min;
  logic [12:0]        s2_on_sum;
  logic [43:0]        s2_on_chips;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s2_valid <= 1'b0;
      s2_beam <= '0;
      s2_q <= '0;
      s2_score <= '0;
      s2_score_next <= '0;
      s2_strong <= 1'b0;
      s2_clean <= 1'b0;
      s2_on_min <= '0;
      s2_on_sum <= '0;
      s2_on_chips <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_beam <= s1_beam;
      s2_q <= s1_q;
      s2_score <= score_now;
      s2_score_next <= score_next_now;
      s2_strong <= strong_now;
      s2_clean <= clean_now;
      s2_on_min <= on_min_now;
      s2_on_sum <= on_sum_now;
      s2_on_chips <= {s1_chip[9], s1_chip[7], s1_chip[2], s1_chip[0]};
    end
  end

  // stage 3: beam state
  logic [3:0][1:0]  beam_state;
  logic [3:0][15:0] beam_start;
  logic [3:0][12:0] beam_on_sum;
  logic [3:0][14:0] beam_on_sum3;
  logic [3:0][31:0] beam_stamp;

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

  // pair and single reports
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pair_valid <= 1'b0;
      pair_beam <= '0;
      pair_ta <= '0;
      pair_d0 <= '0;
      pair_on_sum_a <= '0;
      pair_b_on <= '0;
      pair_score <= '0;
      pair_score_next <= '0;
      pair_stamp <= '0;
      single_found <= 1'b0;
    end else begin
      pair_valid <= found_b;
      single_found <= s2_valid && run_out && state == A_OPEN;
      pair_beam <= s2_beam;
      pair_ta <= start;
      pair_d0 <= age[10:0];
      pair_on_sum_a <= beam_on_sum[s2_beam];
      pair_b_on <= s2_on_chips;
      pair_score <= s2_score;
      pair_score_next <= s2_score_next;
      pair_stamp <= beam_stamp[s2_beam];
    end
  end

endmodule
