// Branch metrics of an issued step: segment sums of the window's two parts,
// then the L1 distance of each sum from n times the level that each choice
// of the current A and B bits puts on, in three register stages.
module msd_lane_branch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        level_load,
  input  logic [7:0]  load_la,
  input  logic [7:0]  load_lb,
  input  logic [7:0]  load_lab,

  input  logic        issue,
  input  logic [31:0] word_first,
  input  logic [31:0] word_second,
  input  logic [1:0]  offset,
  input  logic [2:0]  length,
  input  logic [2:0]  split,
  input  logic [1:0]  a_mode_first,
  input  logic [1:0]  b_mode_first,
  input  logic [1:0]  a_mode_second,
  input  logic [1:0]  b_mode_second,
  input  logic [1:0]  kind,
  input  logic        zero,
  input  logic        first,
  input  logic        last,
  input  logic        region,

  output logic        metric_valid,
  output logic [1:0]  metric_kind,
  output logic        metric_first,
  output logic        metric_last,
  output logic        metric_region,
  output logic [43:0] branch_metric
);

  localparam int CONTROL_BITS = 6;

  // pass levels
  logic [7:0] level_a;
  logic [7:0] level_b;
  logic [7:0] level_ab;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_a <= '0;
      level_b <= '0;
      level_ab <= '0;
    end else if (level_load) begin
      level_a <= load_la;
      level_b <= load_lb;
      level_ab <= load_lab;
    end
  end

  // The window takes the step every cycle and only its valid bit follows
  // issue, because issue is decided late in the cycle. The sum stage loads
  // on window_valid alone.
  logic                    window_valid;
  logic [63:0]             window_bytes;
  logic [1:0]              window_offset;
  logic [2:0]              window_length;
  logic [2:0]              window_split;
  logic [7:0]              window_modes;
  logic [CONTROL_BITS-1:0] window_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_bytes <= '0;
      window_offset <= '0;
      window_length <= '0;
      window_split <= '0;
      window_modes <= '0;
      window_control <= '0;
    end else begin
      window_valid <= issue;
      window_bytes <= {word_second, word_first};
      window_offset <= offset;
      window_length <= length;
      window_split <= split;
      window_modes <= {a_mode_first, b_mode_first, a_mode_second, b_mode_second};
      window_control <= {kind, zero, first, last, region};
    end
  end

  // segment sums
  logic [7:0]  sample [5];
  logic [10:0] part_sum_first;
  logic [10:0] part_sum_second;

  always_comb begin
    part_sum_first = '0;
    part_sum_second = '0;
    for (int k = 0; k < 5; k++) begin
      sample[k] = window_bytes[8 * (32'(window_offset) + k) +: 8];
      if (3'(k) < window_split) begin
        part_sum_first = part_sum_first + 11'(sample[k]);
      end else if (3'(k) < window_length) begin
        part_sum_second = part_sum_second + 11'(sample[k]);
      end
    end
  end

  logic                    sum_valid;
  logic [10:0]             sum_first;
  logic [10:0]             sum_second;
  logic [2:0]              count_first;
  logic [2:0]              count_second;
  logic [7:0]              sum_modes;
  logic [CONTROL_BITS-1:0] sum_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= '0;
      sum_second <= '0;
      count_first <= '0;
      count_second <= '0;
      sum_modes <= '0;
      sum_control <= '0;
    end else begin
      sum_valid <= window_valid;
      if (window_valid) begin
        sum_first <= part_sum_first;
        sum_second <= part_sum_second;
        count_first <= window_split;
        count_second <= window_length - window_split;
        sum_modes <= window_modes;
        sum_control <= window_control;
      end
    end
  end

  // distances from the expected sums
  function automatic logic [10:0] times(input logic [2:0] count, input logic [7:0] level);
    times = (count[0] ? 11'(level) : 11'd0)
            + (count[1] ? {2'b00, level, 1'b0} : 11'd0)
            + (count[2] ? {1'b0, level, 2'b00} : 11'd0);
  endfunction

  function automatic logic [10:0] expected(input logic a_on, input logic b_on,
                                           input logic [10:0] with_a, input logic [10:0] with_b,
                                           input logic [10:0] with_ab);
    if (a_on && b_on) begin
      expected = with_ab;
    end else if (a_on) begin
      expected = with_a;
    end else if (b_on) begin
      expected = with_b;
    end else begin
      expected = '0;
    end
  endfunction

  logic [10:0] first_a;
  logic [10:0] first_b;
  logic [10:0] first_ab;
  logic [10:0] second_a;
  logic [10:0] second_b;
  logic [10:0] second_ab;
  logic [11:0] distance_first [4];
  logic [11:0] distance_second [4];

  assign first_a = times(count_first, level_a);
  assign first_b = times(count_first, level_b);
  assign first_ab = times(count_first, level_ab);
  assign second_a = times(count_second, level_a);
  assign second_b = times(count_second, level_b);
  assign second_ab = times(count_second, level_ab);

  // choice c is {A bit, B bit}, and a chip mode bit says whether that bit
  // value turns the chip on
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      distance_first[c] = {1'b0, sum_first}
                          - {1'b0, expected(sum_modes[6 + c / 2], sum_modes[4 + c % 2],
                                            first_a, first_b, first_ab)};
      distance_second[c] = {1'b0, sum_second}
                           - {1'b0, expected(sum_modes[2 + c / 2], sum_modes[c % 2],
                                             second_a, second_b, second_ab)};
    end
  end

  logic                    distance_valid;
  logic [11:0]             part_first [4];
  logic [11:0]             part_second [4];
  logic [CONTROL_BITS-1:0] distance_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      distance_control <= '0;
      for (int c = 0; c < 4; c++) begin
        part_first[c] <= '0;
        part_second[c] <= '0;
      end
    end else begin
      distance_valid <= sum_valid;
      if (sum_valid) begin
        distance_control <= sum_control;
        for (int c = 0; c < 4; c++) begin
          part_first[c] <= distance_first[c];
          part_second[c] <= distance_second[c];
        end
      end
    end
  end

  // absolute values and their sum
  function automatic logic [10:0] magnitude(input logic [11:0] value);
    magnitude = value[11] ? 11'(-value) : value[10:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_kind <= '0;
      metric_first <= 1'b0;
      metric_last <= 1'b0;
      metric_region <= 1'b0;
      branch_metric <= '0;
    end else begin
      metric_valid <= distance_valid;
      if (distance_valid) begin
        {metric_kind, metric_first, metric_last, metric_region} <=
          {distance_control[5:4], distance_control[2:0]};
        for (int c = 0; c < 4; c++) begin
          branch_metric[11 * c +: 11] <= distance_control[3] ? 11'd0
                                         : magnitude(part_first[c]) + magnitude(part_second[c]);
        end
      end
    end
  end

endmodule
