// The estimator turns a pair's figures into the three levels and the
// lower pass offset in three stages, a pair in any cycle. LB and LAB are
// the rounded means of the detector's level samples with A off and with
// A on, each by a restoring division of eight quotient bits split over
// two stages. A level that no sample shows is put half of LA from the
// other, LAB above LB.
module msd_estimator (
  input  logic        clk,
  input  logic        dp_rst_n,

  input  logic        pair_valid,
  input  logic [1:0]  pair_beam,
  input  logic [15:0] pair_ta,
  input  logic [10:0] pair_d0,
  input  logic [12:0] pair_on_sum_a,
  input  logic [11:0] pair_level_b_sum,
  input  logic [3:0]  pair_level_b_count,
  input  logic [11:0] pair_level_ab_sum,
  input  logic [3:0]  pair_level_ab_count,
  input  logic [13:0] pair_score,
  input  logic [13:0] pair_score_next,
  input  logic [31:0] pair_stamp,

  output logic        est_valid,
  output logic [1:0]  est_beam,
  output logic [15:0] est_ta,
  output logic [10:0] est_d_lo,
  output logic [7:0]  est_la,
  output logic [7:0]  est_lb,
  output logic [7:0]  est_lab,
  output logic [31:0] est_stamp
);

  // Floor of y / 5 as y * 1639 / 8192, saturated at 255. The error stays
  // below one fifth of a unit for every y up to 2,730, and our dividends
  // stay below 2,051. LA's division by 20 is a shift by 2 and then this.
  function automatic logic [7:0] divide_by_five(input logic [11:0] dividend);
    logic [22:0] product;
    product = 23'(dividend) * 23'd1639;
    if (product[22:13] > 10'd255) begin
      return 8'd255;
    end
    return 8'(product >> 13);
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
  logic [11:0] s1_la_dividend;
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
      s1_la_dividend <= 12'((14'(pair_on_sum_a) + 14'd10) >> 2);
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
      s2_la <= divide_by_five(s1_la_dividend);
      s2_b_remainder <= b_divided[11:4];
      s2_ab_remainder <= ab_divided[11:4];
      s2_b_quotient <= b_divided[3:0];
      s2_ab_quotient <= ab_divided[3:0];
      s2_b_count <= s1_b_count;
      s2_ab_count <= s1_ab_count;
    end
  end

  // stage 3: quotient bits 3 to 0, and the level that no sample shows
  logic [7:0] lb_mean;
  logic [7:0] lab_mean;
  logic [8:0] lab_above;
  logic [8:0] lb_below;

  assign lb_mean = {s2_b_quotient, divide_low(s2_b_remainder, s2_b_count)};
  assign lab_mean = {s2_ab_quotient, divide_low(s2_ab_remainder, s2_ab_count)};
  assign lab_above = 9'(lb_mean) + 9'(s2_la[7:1]);
  assign lb_below = 9'(lab_mean) - 9'(s2_la[7:1]);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      est_valid <= 1'b0;
      est_beam <= '0;
      est_ta <= '0;
      est_stamp <= '0;
      est_d_lo <= '0;
      est_la <= '0;
      est_lb <= '0;
      est_lab <= '0;
    end else begin
      est_valid <= s2_valid;
      est_beam <= s2_beam;
      est_ta <= s2_ta;
      est_stamp <= s2_stamp;
      est_d_lo <= s2_d_lo;
      est_la <= s2_la;
      if (s2_b_count == 4'd0) begin
        est_lb <= lb_below[8] ? 8'd0 : lb_below[7:0];
      end else begin
        est_lb <= lb_mean;
      end
      if (s2_ab_count == 4'd0) begin
        est_lab <= lab_above[8] ? 8'd255 : lab_above[7:0];
      end else begin
        est_lab <= lab_mean;
      end
    end
  end

endmodule
