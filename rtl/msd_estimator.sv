// Level and offset estimator, three stages, a pair in any cycle
module msd_estimator (
  input  logic        clk,
  input  logic        dp_rst_n,

  input  logic        pair_valid,
  input  logic [1:0]  pair_beam,
  input  logic [15:0] pair_ta,
  input  logic [10:0] pair_d0,
  input  logic [12:0] pair_on_sum_a,
  input  logic [43:0] pair_b_on,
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
    return product[20:13];
  endfunction

  // stage 1: smallest and largest on chip, pass choice
  logic [10:0] chip [4];
  logic [10:0] low_pair_min;
  logic [10:0] high_pair_min;
  logic [10:0] low_pair_max;
  logic [10:0] high_pair_max;
  logic [10:0] chip_min;
  logic [10:0] chip_max;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chip[i] = pair_b_on[11*i +: 11];
    end
    low_pair_min = (chip[0] < chip[1]) ? chip[0] : chip[1];
    high_pair_min = (chip[2] < chip[3]) ? chip[2] : chip[3];
    low_pair_max = (chip[0] > chip[1]) ? chip[0] : chip[1];
    high_pair_max = (chip[2] > chip[3]) ? chip[2] : chip[3];
    chip_min = (low_pair_min < high_pair_min) ? low_pair_min : high_pair_min;
    chip_max = (low_pair_max > high_pair_max) ? low_pair_max : high_pair_max;
  end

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
  logic [10:0] s1_chip_min;
  logic [10:0] s1_chip_max;
  logic [11:0] s1_la_dividend;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s1_valid <= 1'b0;
      s1_beam <= '0;
      s1_ta <= '0;
      s1_stamp <= '0;
      s1_d_lo <= '0;
      s1_chip_min <= '0;
      s1_chip_max <= '0;
      s1_la_dividend <= '0;
    end else begin
      s1_valid <= pair_valid;
      s1_beam <= pair_beam;
      s1_ta <= pair_ta;
      s1_stamp <= pair_stamp;
      s1_d_lo <= d_lo_now;
      s1_chip_min <= chip_min;
      s1_chip_max <= chip_max;
      s1_la_dividend <= 12'((14'(pair_on_sum_a) + 14'd10) >> 2);
    end
  end

  // stage 2: the three divisions
  logic        s2_valid;
  logic [1:0]  s2_beam;
  logic [15:0] s2_ta;
  logic [31:0] s2_stamp;
  logic [10:0] s2_d_lo;
  logic [7:0]  s2_la;
  logic [7:0]  s2_lb;
  logic [7:0]  s2_lab_high;
  logic [10:0] s2_spread;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s2_valid <= 1'b0;
      s2_beam <= '0;
      s2_ta <= '0;
      s2_stamp <= '0;
      s2_d_lo <= '0;
      s2_la <= '0;
      s2_lb <= '0;
      s2_lab_high <= '0;
      s2_spread <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_beam <= s1_beam;
      s2_ta <= s1_ta;
      s2_stamp <= s1_stamp;
      s2_d_lo <= s1_d_lo;
      s2_la <= divide_by_five(s1_la_dividend);
      s2_lb <= divide_by_five(12'(s1_chip_min) + 12'd2);
      s2_lab_high <= divide_by_five(12'(s1_chip_max) + 12'd2);
      s2_spread <= s1_chip_max - s1_chip_min;
    end
  end

  // stage 3: both-on level
  // When B's on chips all fall on one level of A, we cannot see LAB, so we
  // put it half of A above LB.
  logic       wide;
  logic [8:0] lab_halfway;
  logic [7:0] lab_now;

  assign wide = {s2_spread, 1'b0} >= 12'(s2_la) + 12'({s2_la, 2'b00});
  assign lab_halfway = 9'(s2_lb) + 9'(s2_la[7:1]);
  assign lab_now = wide ? s2_lab_high : (lab_halfway[8] ? 8'd255 : lab_halfway[7:0]);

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
      est_lb <= s2_lb;
      est_lab <= lab_now;
    end
  end

endmodule
