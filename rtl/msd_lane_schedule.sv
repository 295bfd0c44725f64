// Step schedule of one pass. A walker merges the data chip starts of A
// (80 + 5j) and B (d + 80 + 5j) in order, one start a cycle, and splits a
// shared bit start into a zero-metric A shift and a B shift. The next stage
// turns each start into its window: length, split point and the chip level
// of each reply in both parts. Chip modes are {on when the bit is 1, on when
// it is 0}, so a preamble pulse is 2'b11 and an off chip 2'b00. The step
// register is the head of a two-entry queue, so the walker moves on the
// queue's registered room and not on the lane's late issue decision.
module msd_lane_schedule
  import msd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init,
  input  logic [10:0] init_d,
  input  logic [2:0]  init_d_mod5,
  input  logic [15:0] init_ta,
  input  logic        advance,

  output logic        step_valid,
  output logic [15:0] step_pos,
  output logic [2:0]  step_length,
  output logic [2:0]  step_split,
  output logic [1:0]  step_a_mode_first,
  output logic [1:0]  step_b_mode_first,
  output logic [1:0]  step_a_mode_second,
  output logic [1:0]  step_b_mode_second,
  output logic [1:0]  step_kind,
  output logic        step_zero,
  output logic        step_first,
  output logic        step_last
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_A = 2'd1;
  localparam logic [1:0] KIND_B = 2'd2;
  localparam logic [7:0] LAST_CHIP = 8'(DATA_CHIPS - 1);
  localparam logic [11:0] A_END = 12'(REPLY_SAMPLES);

  // pass constants
  logic [10:0] offset;
  logic [2:0]  offset_mod5;
  logic [15:0] ta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      offset_mod5 <= '0;
      ta <= '0;
    end else if (init) begin
      offset <= init_d;
      offset_mod5 <= init_d_mod5;
      ta <= init_ta;
    end
  end

  // walker
  logic        walking;
  logic        walk_first;
  logic        second_half;
  logic [7:0]  a_index;
  logic [7:0]  b_index;
  logic [11:0] a_pos;
  logic [11:0] b_pos;

  logic        a_live;
  logic        take_a;
  logic        take_b;
  logic        a_bit_start;
  logic        b_bit_start;
  logic        split_first;
  logic [1:0]  walk_kind;
  logic [11:0] walk_start;
  logic [11:0] a_next_pos;
  logic [11:0] b_next_pos;
  logic        a_next_live;
  logic [11:0] walk_end;
  logic        walk_last;
  logic        walk_step;

  logic        window_valid;
  logic        window_move;
  logic        tail_valid;

  assign a_live = a_index != 8'(DATA_CHIPS);
  assign take_a = a_live && a_pos <= b_pos;
  assign take_b = !a_live || b_pos <= a_pos;
  assign a_bit_start = take_a && !a_index[0];
  assign b_bit_start = take_b && !b_index[0];
  assign split_first = a_bit_start && b_bit_start && !second_half;
  assign walk_start = take_a ? a_pos : b_pos;

  always_comb begin
    if (split_first || (a_bit_start && !b_bit_start)) begin
      walk_kind = KIND_A;
    end else if (b_bit_start) begin
      walk_kind = KIND_B;
    end else begin
      walk_kind = KIND_NONE;
    end
  end

  assign a_next_pos = take_a ? a_pos + 12'd5 : a_pos;
  assign b_next_pos = take_b ? b_pos + 12'd5 : b_pos;
  assign a_next_live = a_live && !(take_a && a_index == LAST_CHIP);
  assign walk_end = (a_next_live && a_next_pos < b_next_pos) ? a_next_pos : b_next_pos;
  assign walk_last = take_b && b_index == LAST_CHIP;

  assign window_move = !tail_valid || !window_valid;
  assign walk_step = walking && window_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_first <= 1'b0;
      second_half <= 1'b0;
      a_index <= '0;
      b_index <= '0;
      a_pos <= '0;
      b_pos <= '0;
    end else if (init) begin
      walking <= 1'b1;
      walk_first <= 1'b1;
      second_half <= 1'b0;
      a_index <= '0;
      b_index <= '0;
      a_pos <= 12'(DATA_START);
      b_pos <= 12'(init_d) + 12'(DATA_START);
    end else if (walk_step) begin
      walk_first <= 1'b0;
      if (split_first) begin
        second_half <= 1'b1;
      end else begin
        second_half <= 1'b0;
        a_index <= a_index + 8'(take_a);
        b_index <= b_index + 8'(take_b);
        a_pos <= a_next_pos;
        b_pos <= b_next_pos;
        walking <= !walk_last;
      end
    end
  end

  // start register
  logic [11:0] window_start;
  logic [11:0] window_end;
  logic [1:0]  window_kind;
  logic        window_zero;
  logic        window_first;
  logic        window_last;
  logic        window_a_even;
  logic        window_b_data;
  logic        window_b_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_start <= '0;
      window_end <= '0;
      window_kind <= '0;
      window_zero <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_a_even <= 1'b0;
      window_b_data <= 1'b0;
      window_b_even <= 1'b0;
    end else if (init) begin
      window_valid <= 1'b0;
    end else if (window_move) begin
      window_valid <= walking;
      window_start <= walk_start;
      window_end <= walk_end;
      window_kind <= walk_kind;
      window_zero <= split_first;
      window_first <= walk_first;
      window_last <= walk_last;
      window_a_even <= take_a ? !a_index[0] : a_index[0];
      window_b_data <= take_b || b_index != 8'd0;
      window_b_even <= take_b ? !b_index[0] : b_index[0];
    end
  end

  // window length, split and chip modes
  logic [11:0] span;
  logic [2:0]  length;
  logic        a_in_data;
  logic [1:0]  a_mode;
  logic [1:0]  b_data_mode;
  logic [12:0] b_relative;
  logic [12:0] b_relative_edge;
  logic        pulse_first;
  logic        pulse_edge;
  logic        crosses_a_end;
  logic        preamble_edge;
  logic [2:0]  split;
  logic [1:0]  a_mode_second;
  logic [1:0]  b_mode_first;
  logic [1:0]  b_mode_second;

  function automatic logic in_pulse(input logic [12:0] position);
    logic [5:0] low;
    low = position[5:0];
    in_pulse = !position[12] && position < 13'(PREAMBLE_SAMPLES)
               && (low < 6'd5 || (low >= 6'd10 && low < 6'd15)
                   || (low >= 6'd35 && low < 6'd40) || low >= 6'd45);
  endfunction

  assign span = window_end - window_start;
  assign length = (span > 12'd5) ? 3'd5 : span[2:0];
  assign a_in_data = window_start < A_END;
  assign a_mode = !a_in_data ? 2'b00 : (window_a_even ? 2'b10 : 2'b01);
  assign b_data_mode = window_b_even ? 2'b10 : 2'b01;

  assign b_relative = {1'b0, window_start} - {2'b00, offset};
  assign b_relative_edge = b_relative + 13'(offset_mod5);
  assign pulse_first = in_pulse(b_relative);
  assign pulse_edge = in_pulse(b_relative_edge);

  // A's end falls inside only a B window that starts in 1196..1199
  assign crosses_a_end = window_start > A_END - 12'd5 && a_in_data && window_end > A_END;

  // Before B's data every window is an A chip, so a preamble edge inside it
  // always lies d mod 5 samples in.
  assign preamble_edge = offset_mod5 != 3'd0 && offset_mod5 < length && pulse_first != pulse_edge;

  always_comb begin
    split = length;
    a_mode_second = a_mode;
    b_mode_first = b_data_mode;
    b_mode_second = b_data_mode;
    if (window_b_data) begin
      if (crosses_a_end) begin
        split = 3'(A_END - window_start);
        a_mode_second = 2'b00;
      end
    end else begin
      b_mode_first = pulse_first ? 2'b11 : 2'b00;
      b_mode_second = pulse_edge ? 2'b11 : 2'b00;
      if (preamble_edge) begin
        split = offset_mod5;
      end
    end
  end

  // queue tail
  logic [15:0] window_pos;
  logic [15:0] tail_pos;
  logic [2:0]  tail_length;
  logic [2:0]  tail_split;
  logic [1:0]  tail_a_mode_first;
  logic [1:0]  tail_b_mode_first;
  logic [1:0]  tail_a_mode_second;
  logic [1:0]  tail_b_mode_second;
  logic [1:0]  tail_kind;
  logic        tail_zero;
  logic        tail_first;
  logic        tail_last;

  assign window_pos = ta + 16'(window_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (init) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= !advance && (tail_valid || window_valid);
    end
  end

  // An empty tail takes the window every cycle, so its enable does not
  // wait on the issue decision. Its fields count only once it is valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pos <= '0;
      tail_length <= '0;
      tail_split <= '0;
      tail_a_mode_first <= '0;
      tail_b_mode_first <= '0;
      tail_a_mode_second <= '0;
      tail_b_mode_second <= '0;
      tail_kind <= '0;
      tail_zero <= 1'b0;
      tail_first <= 1'b0;
      tail_last <= 1'b0;
    end else if (!tail_valid) begin
      tail_pos <= window_pos;
      tail_length <= length;
      tail_split <= split;
      tail_a_mode_first <= a_mode;
      tail_b_mode_first <= b_mode_first;
      tail_a_mode_second <= a_mode_second;
      tail_b_mode_second <= b_mode_second;
      tail_kind <= window_kind;
      tail_zero <= window_zero;
      tail_first <= window_first;
      tail_last <= window_last;
    end
  end

  // step register, the queue head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_pos <= '0;
      step_length <= '0;
      step_split <= '0;
      step_a_mode_first <= '0;
      step_b_mode_first <= '0;
      step_a_mode_second <= '0;
      step_b_mode_second <= '0;
      step_kind <= '0;
      step_zero <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else if (init) begin
      step_valid <= 1'b0;
    end else if (advance && tail_valid) begin
      step_valid <= 1'b1;
      step_pos <= tail_pos;
      step_length <= tail_length;
      step_split <= tail_split;
      step_a_mode_first <= tail_a_mode_first;
      step_b_mode_first <= tail_b_mode_first;
      step_a_mode_second <= tail_a_mode_second;
      step_b_mode_second <= tail_b_mode_second;
      step_kind <= tail_kind;
      step_zero <= tail_zero;
      step_first <= tail_first;
      step_last <= tail_last;
    end else if (advance) begin
      step_valid <= window_valid;
      step_pos <= window_pos;
      step_length <= length;
      step_split <= split;
      step_a_mode_first <= a_mode;
      step_b_mode_first <= b_mode_first;
      step_a_mode_second <= a_mode_second;
      step_b_mode_second <= b_mode_second;
      step_kind <= window_kind;
      step_zero <= window_zero;
      step_first <= window_first;
      step_last <= window_last;
    end
  end

endmodule
