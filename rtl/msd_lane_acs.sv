// 16-state add-compare-select of a pass. The two candidates of every state
// are compared on the old metrics by the sign of their 15-bit difference,
// while both candidate sums are formed, and the survivor's sum is
// selected, all in one cycle. After
// the last step a four-level tree finds the best state, and the 20-bit
// running total of state 0 gives the pass's final metric.
module msd_lane_acs
  import msd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step_valid,
  input  logic [1:0]  step_kind,
  input  logic        step_first,
  input  logic        step_last,
  input  logic        step_region,
  input  logic [43:0] branch_metric,

  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [31:0] wr_mask,

  output logic        done,
  output logic        done_region,
  output logic [8:0]  done_steps,
  output logic [3:0]  done_best,
  output logic [19:0] done_metric
);

  localparam logic [1:0] KIND_A = 2'd1;
  localparam logic [1:0] KIND_B = 2'd2;

  function automatic logic less(input logic [METRIC_BITS-1:0] x, input logic [METRIC_BITS-1:0] y);
    logic [METRIC_BITS-1:0] difference;
    difference = x - y;
    less = difference[METRIC_BITS-1];
  endfunction

  logic [METRIC_BITS-1:0] metric [16];
  logic [METRIC_BITS-1:0] next_metric [16];
  logic [15:0]            decision;
  logic [7:0]             a_less;
  logic [7:0]             b_less;

  // compare on the old metrics
  for (genvar j = 0; j < 8; j++) begin : g_compare
    localparam logic [2:0] PAIR = 3'(j);
    assign a_less[j] = less(metric[{PAIR[2], 1'b1, PAIR[1:0]}], metric[{PAIR[2], 1'b0, PAIR[1:0]}]);
    assign b_less[j] = less(metric[{PAIR, 1'b1}], metric[{PAIR, 1'b0}]);
  end

  // Every old state adds its metric to the two branch metrics it can feed
  // while the compare runs, so the select comes after both and the loop
  // holds one add or one compare, not both in series.
  function automatic logic [10:0] metric_of(input logic [1:0] chips);
    metric_of = branch_metric[11 * chips +: 11];
  endfunction

  logic [METRIC_BITS-1:0] sum_low [16];
  logic [METRIC_BITS-1:0] sum_high [16];

  for (genvar j = 0; j < 16; j++) begin : g_sum
    localparam logic [3:0] OLD = 4'(j);
    logic [10:0] metric_low;
    logic [10:0] metric_high;

    always_comb begin
      if (step_kind == KIND_A) begin
        metric_low = metric_of({1'b0, OLD[1]});
        metric_high = metric_of({1'b1, OLD[1]});
      end else if (step_kind == KIND_B) begin
        metric_low = metric_of({OLD[3], 1'b0});
        metric_high = metric_of({OLD[3], 1'b1});
      end else begin
        metric_low = metric_of({OLD[3], OLD[1]});
        metric_high = metric_low;
      end
    end

    assign sum_low[j] = metric[j] + METRIC_BITS'(metric_low);
    assign sum_high[j] = metric[j] + METRIC_BITS'(metric_high);
  end

  // select
  for (genvar s = 0; s < 16; s++) begin : g_state
    localparam logic [3:0] STATE = 4'(s);
    logic                   pick;
    logic [METRIC_BITS-1:0] survivor;
    logic [10:0]            metric_in;

    assign metric_in = metric_of({STATE[3], STATE[1]});

    always_comb begin
      if (step_kind == KIND_A) begin
        pick = a_less[{STATE[2], STATE[1], STATE[0]}];
        survivor = STATE[3] ? sum_high[{STATE[2], pick, STATE[1], STATE[0]}]
                            : sum_low[{STATE[2], pick, STATE[1], STATE[0]}];
      end else if (step_kind == KIND_B) begin
        pick = b_less[{STATE[3], STATE[2], STATE[0]}];
        survivor = STATE[1] ? sum_high[{STATE[3], STATE[2], STATE[0], pick}]
                            : sum_low[{STATE[3], STATE[2], STATE[0], pick}];
      end else begin
        pick = 1'b0;
        survivor = sum_low[s];
      end
    end

    // the first step of a pass starts from zero metrics
    assign decision[s] = pick && !step_first;
    assign next_metric[s] = step_first ? METRIC_BITS'(metric_in) : survivor;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        metric[s] <= '0;
      end else if (step_valid) begin
        metric[s] <= next_metric[s];
      end
    end
  end

  // decision write, two steps a word
  logic [8:0] step_index;
  logic [8:0] step_count;

  assign step_index = step_first ? 9'd0 : step_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      wr_mask <= '0;
    end else begin
      wr_en <= step_valid;
      if (step_valid) begin
        step_count <= step_index + 9'd1;
        wr_addr <= {step_region, step_index[8:1]};
        wr_data <= {decision, decision};
        wr_mask <= step_index[0] ? {{16{1'b1}}, 16'd0} : {16'd0, {16{1'b1}}};
      end
    end
  end

  // running total of state 0
  logic                   total_step;
  logic                   total_restart;
  logic [METRIC_BITS-1:0] metric_zero_before;
  logic [METRIC_BITS-1:0] metric_zero_change;
  logic [TOTAL_BITS-1:0]  total;

  assign metric_zero_change = metric[0] - metric_zero_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_step <= 1'b0;
      total_restart <= 1'b0;
      metric_zero_before <= '0;
      total <= '0;
    end else begin
      total_step <= step_valid;
      if (step_valid) begin
        total_restart <= step_first;
        metric_zero_before <= step_first ? '0 : metric[0];
      end
      if (total_step) begin
        total <= (total_restart ? '0 : total)
                 + {{(TOTAL_BITS - METRIC_BITS){metric_zero_change[METRIC_BITS-1]}}, metric_zero_change};
      end
    end
  end

  // Best state search, one tree level a cycle on the held metrics. A right
  // branch wins only when strictly lower, which keeps the lowest state of
  // equal metrics as a scan from state 0 does.
  logic [4:0]             search_stage;
  logic                   search_region;
  logic [8:0]             search_steps;
  logic [7:0]             level_one;
  logic [1:0]             level_two [4];
  logic [2:0]             level_three [2];
  logic [3:0]             two_left [4];
  logic [3:0]             two_right [4];
  logic [3:0]             three_left [2];
  logic [3:0]             three_right [2];
  logic [3:0]             four_left;
  logic [3:0]             four_right;
  logic                   four_pick;
  logic [3:0]             best;
  logic [METRIC_BITS-1:0] best_metric;
  logic [METRIC_BITS-1:0] zero_metric;

  for (genvar k = 0; k < 4; k++) begin : g_level_two
    assign two_left[k] = {3'(2 * k), level_one[2 * k]};
    assign two_right[k] = {3'(2 * k + 1), level_one[2 * k + 1]};
  end

  for (genvar k = 0; k < 2; k++) begin : g_level_three
    assign three_left[k] = {2'(2 * k), level_two[2 * k]};
    assign three_right[k] = {2'(2 * k + 1), level_two[2 * k + 1]};
  end

  assign four_left = {1'b0, level_three[0]};
  assign four_right = {1'b1, level_three[1]};
  assign four_pick = less(metric[four_right], metric[four_left]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_stage <= '0;
      search_region <= 1'b0;
      search_steps <= '0;
      level_one <= '0;
      for (int k = 0; k < 4; k++) begin
        level_two[k] <= '0;
      end
      level_three[0] <= '0;
      level_three[1] <= '0;
      best <= '0;
      best_metric <= '0;
      zero_metric <= '0;
    end else begin
      search_stage <= {search_stage[3:0], step_valid && step_last};
      if (step_valid && step_last) begin
        search_region <= step_region;
        search_steps <= step_index + 9'd1;
      end
      if (search_stage[0]) begin
        for (int k = 0; k < 8; k++) begin
          level_one[k] <= less(metric[2 * k + 1], metric[2 * k]);
        end
      end
      if (search_stage[1]) begin
        for (int k = 0; k < 4; k++) begin
          level_two[k] <= less(metric[two_right[k]], metric[two_left[k]]) ? two_right[k][1:0] : two_left[k][1:0];
        end
      end
      if (search_stage[2]) begin
        for (int k = 0; k < 2; k++) begin
          level_three[k] <= less(metric[three_right[k]], metric[three_left[k]]) ? three_right[k][2:0] : three_left[k][2:0];
        end
      end
      if (search_stage[3]) begin
        best <= four_pick ? four_right : four_left;
        best_metric <= four_pick ? metric[four_right] : metric[four_left];
        zero_metric <= metric[0];
      end
    end
  end

  // The next pass's first words take six cycles to come from the ring, so
  // its first step always finds the tree done with the metrics.
  always_ff @(posedge clk) begin
    if (rst_n && step_valid && step_first) begin
      assert (search_stage[3:0] == '0);
    end
  end

  // final metric
  logic [METRIC_BITS-1:0] best_change;

  assign best_change = best_metric - zero_metric;
  assign done = search_stage[4];
  assign done_region = search_region;
  assign done_steps = search_steps;
  assign done_best = best;
  assign done_metric = total + {{(TOTAL_BITS - METRIC_BITS){best_change[METRIC_BITS-1]}}, best_change};

endmodule
