// Estimator over the whole range of its dividers, then random pairs
`timescale 1ns / 1ps

module estimator_tb;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic dp_rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        pair_valid = 1'b0;
  logic [1:0]  pair_beam = '0;
  logic [15:0] pair_ta = '0;
  logic [10:0] pair_d0 = '0;
  logic [12:0] pair_on_sum_a = '0;
  logic [11:0] pair_level_b_sum = '0;
  logic [3:0]  pair_level_b_count = '0;
  logic [11:0] pair_level_ab_sum = '0;
  logic [3:0]  pair_level_ab_count = '0;
  logic [13:0] pair_score = '0;
  logic [13:0] pair_score_next = '0;
  logic [31:0] pair_stamp = '0;

  logic        est_valid;
  logic [1:0]  est_beam;
  logic [15:0] est_ta;
  logic [10:0] est_d_lo;
  logic [7:0]  est_la;
  logic [7:0]  est_lb;
  logic [7:0]  est_lab;
  logic [31:0] est_stamp;

  msd_estimator u_estimator (
    .clk                 (clk),
    .dp_rst_n            (dp_rst_n),
    .pair_valid          (pair_valid),
    .pair_beam           (pair_beam),
    .pair_ta             (pair_ta),
    .pair_d0             (pair_d0),
    .pair_on_sum_a       (pair_on_sum_a),
    .pair_level_b_sum    (pair_level_b_sum),
    .pair_level_b_count  (pair_level_b_count),
    .pair_level_ab_sum   (pair_level_ab_sum),
    .pair_level_ab_count (pair_level_ab_count),
    .pair_score          (pair_score),
    .pair_score_next     (pair_score_next),
    .pair_stamp          (pair_stamp),
    .est_valid           (est_valid),
    .est_beam            (est_beam),
    .est_ta              (est_ta),
    .est_d_lo            (est_d_lo),
    .est_la              (est_la),
    .est_lb              (est_lb),
    .est_lab             (est_lab),
    .est_stamp           (est_stamp)
  );

  // reference, written from the estimator table
  function automatic int at_most_255(input int value);
    return value > 255 ? 255 : value;
  endfunction

  typedef struct packed {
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

  function automatic estimate_t reference();
    estimate_t result;
    int b_sum;
    int b_count;
    int ab_sum;
    int ab_count;
    int la;
    int lb;
    int lab;
    int score;
    int score_next;
    int frac;
    int h;
    int d_lo;
    b_sum = int'(pair_level_b_sum);
    b_count = int'(pair_level_b_count);
    ab_sum = int'(pair_level_ab_sum);
    ab_count = int'(pair_level_ab_count);
    la = at_most_255((int'(pair_on_sum_a) + 10) / 20);
    if (b_count != 0) begin
      lb = rounded_mean(b_sum, b_count);
    end
    if (ab_count != 0) begin
      lab = rounded_mean(ab_sum, ab_count);
    end
    if (b_count == 0) begin
      lb = lab - la / 2 < 0 ? 0 : lab - la / 2;
    end
    if (ab_count == 0) begin
      lab = at_most_255(lb + la / 2);
    end
    score = int'(signed'(pair_score));
    score_next = int'(signed'(pair_score_next));
    frac = 4 * score_next >= 3 * score ? 1 : 0;
    h = 2 * int'(pair_d0) + frac;
    d_lo = (h - 1) >>> 1;
    d_lo = d_lo < 1 ? 1 : d_lo;
    result.beam = pair_beam;
    result.ta = pair_ta;
    result.d_lo = 11'(d_lo);
    result.la = 8'(la);
    result.lb = 8'(lb);
    result.lab = 8'(lab);
    result.stamp = pair_stamp;
    return result;
  endfunction

  // expected outputs, LATENCY cycles behind the inputs
  estimate_t expected [8];
  logic      expected_valid [8];
  int        cycle = 0;
  int        checks = 0;
  int        errors = 0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      expected_valid[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    estimate_t seen;
    estimate_t want;
    int slot;
    seen = {est_beam, est_ta, est_d_lo, est_la, est_lb, est_lab, est_stamp};
    slot = (cycle - LATENCY) % 8;
    want = expected[slot];
    if (cycle >= LATENCY) begin
      if (est_valid !== expected_valid[slot]) begin
        errors++;
        $display("ERROR cycle %0d est_valid %b, expected %b", cycle, est_valid,
                 expected_valid[slot]);
      end else if (est_valid) begin
        checks++;
        if (seen !== want) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR cycle %0d d_lo %0d LA %0d LB %0d LAB %0d, expected %0d %0d %0d %0d",
                     cycle, est_d_lo, est_la, est_lb, est_lab, want.d_lo, want.la, want.lb,
                     want.lab);
          end
        end
      end
    end
    expected_valid[cycle % 8] = pair_valid;
    expected[cycle % 8] = reference();
    cycle++;
  end

  task automatic drive();
    @(negedge clk);
    pair_valid = 1'b1;
    pair_beam = 2'($urandom);
    pair_ta = 16'($urandom);
    pair_stamp = $urandom;
  endtask

  // Sums are of 8-bit samples, and the detector gives 4 to 12 level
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
    total = $urandom_range(4, 12);
    b_count = $urandom_range(total);
    ab_count = total - b_count;
    levels($urandom_range(255 * b_count), b_count, $urandom_range(255 * ab_count), ab_count);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    dp_rst_n = 1'b1;

    // every on_sum_a, for LA
    for (int value = 0; value < 8192; value++) begin
      drive();
      pair_on_sum_a = 13'(value);
      levels(value % 3061, 12, 0, 0);
      pair_d0 = 11'(value % 2048);
    end

    // Every count with every sum it can take, in each divider with the
    // other kind empty, so that the other level is put from it, and then
    // beside a random count of the other kind.
    for (int count = 1; count <= 12; count++) begin
      for (int sum = 0; sum <= 255 * count; sum++) begin
        int other;
        drive();
        pair_on_sum_a = 13'($urandom);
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
      pair_on_sum_a = 13'($urandom);
      random_levels();
      pair_score = 14'($urandom);
      pair_score_next = 14'($urandom);
    end

    @(negedge clk);
    pair_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    $display("estimator_tb: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
