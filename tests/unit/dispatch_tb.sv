// Dispatcher against the lane rule, the age rule, the full table and the
// pairs that wait for their missing level
`timescale 1ns / 1ps

module dispatch_tb;

  import msd_pkg::*;

  localparam int SLOTS = 8;
  localparam int MAX_PAIRS = 8192;

  logic clk = 1'b0;
  logic dp_rst_n = 1'b0;

  always #4 clk = ~clk;

  logic               est_valid = 1'b0;
  logic               est_wait = 1'b0;
  logic [1:0]         est_beam = '0;
  logic [15:0]        est_ta = '0;
  logic [10:0]        est_d_lo = '0;
  logic [7:0]         est_la = '0;
  logic [7:0]         est_lb = '0;
  logic [7:0]         est_lab = '0;
  logic [31:0]        est_stamp = '0;
  logic               level_valid = 1'b0;
  logic [1:0]         level_beam = '0;
  logic               level_is_ab = 1'b0;
  logic [7:0]         level_value = '0;
  logic [15:0]        ring_time = '0;
  logic [LANES-1:0]   lane_free;
  logic [LANES-1:0]   lane_reading;
  logic [2*LANES-1:0] lane_beam;
  logic [LANES-1:0]   lane_start;
  logic [1:0]         job_beam;
  logic [15:0]        job_ta;
  logic [10:0]        job_d_lo;
  logic [7:0]         job_la;
  logic [7:0]         job_lb;
  logic [7:0]         job_lab;
  logic [31:0]        job_stamp;
  logic               drop;

  msd_dispatch u_dispatch (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (1'b0),
    .est_valid    (est_valid),
    .est_wait     (est_wait),
    .est_beam     (est_beam),
    .est_ta       (est_ta),
    .est_d_lo     (est_d_lo),
    .est_la       (est_la),
    .est_lb       (est_lb),
    .est_lab      (est_lab),
    .est_stamp    (est_stamp),
    .level_valid  (level_valid),
    .level_beam   (level_beam),
    .level_is_ab  (level_is_ab),
    .level_value  (level_value),
    .ring_time    (ring_time),
    .lane_free    (lane_free),
    .lane_reading (lane_reading),
    .lane_beam    (lane_beam),
    .lane_start   (lane_start),
    .job_beam     (job_beam),
    .job_ta       (job_ta),
    .job_d_lo     (job_d_lo),
    .job_la       (job_la),
    .job_lb       (job_lb),
    .job_lab      (job_lab),
    .job_stamp    (job_stamp),
    .drop         (drop)
  );

  // Lane 0 behaves as the trellis lane does: free falls in the cycle after
  // the start pulse and reading rises one cycle later. Lane 1 answers two
  // cycles later still, to stretch the pending window.
  int lane_delay [LANES];
  int lane_left [LANES];
  int lane_phase [LANES];
  int hold_min = 40;
  int hold_max = 400;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_delay[l] = l == 1 ? 2 : 0;
      lane_phase[l] = 0;
      lane_left[l] = 0;
    end
    lane_free = '1;
    lane_reading = '0;
    lane_beam = '0;
  end

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_phase[l] == 0 && lane_start[l]) begin
        lane_beam[2*l +: 2] <= job_beam;
        lane_left[l] = lane_delay[l];
        if (lane_delay[l] == 0) begin
          lane_free[l] <= 1'b0;
          lane_phase[l] = 2;
        end else begin
          lane_phase[l] = 1;
        end
      end else if (lane_phase[l] == 1) begin
        lane_left[l]--;
        if (lane_left[l] == 0) begin
          lane_free[l] <= 1'b0;
          lane_phase[l] = 2;
        end
      end else if (lane_phase[l] == 2) begin
        lane_reading[l] <= 1'b1;
        lane_phase[l] = 3;
        lane_left[l] = $urandom_range(hold_max, hold_min);
      end else if (lane_phase[l] == 3) begin
        lane_left[l]--;
        if (lane_left[l] == 0) begin
          lane_reading[l] <= 1'b0;
          lane_free[l] <= 1'b1;
          lane_phase[l] = 0;
        end
      end
    end
  end

  // waiting pairs as the bench sees them
  int          wait_count = 0;
  logic [31:0] wait_id [SLOTS + 1];
  logic [1:0]  wait_beam [SLOTS + 1];
  logic [15:0] wait_ta [SLOTS + 1];
  logic        wait_old [SLOTS + 1];
  logic        wait_new [SLOTS + 1];
  logic        wait_marked [SLOTS + 1];

  logic [1:0]  pair_beam [MAX_PAIRS];
  logic [15:0] pair_ta [MAX_PAIRS];
  logic [10:0] pair_d_lo [MAX_PAIRS];
  logic [23:0] pair_levels [MAX_PAIRS];

  int checks = 0;
  int errors = 0;
  int starts = 0;
  int full_drops = 0;
  int age_drops = 0;
  int next_id = 0;

  // levels handed in, and the cases that the wait rules must meet
  int levels_written = 0;
  int levels_beside_other = 0;
  int levels_several_waiting = 0;
  int levels_unmatched = 0;
  int levels_after_full_drop = 0;
  int levels_after_age_drop = 0;
  int levels_dropped_beside_other = 0;
  int waited_started = 0;
  int waited_started_first = 0;
  logic pair_full_dropped [MAX_PAIRS];
  logic pair_age_dropped [MAX_PAIRS];
  logic pair_waited [MAX_PAIRS];
  int   level_for;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  task automatic remove(input int index);
    for (int i = index; i < wait_count - 1; i++) begin
      wait_id[i] = wait_id[i+1];
      wait_beam[i] = wait_beam[i+1];
      wait_ta[i] = wait_ta[i+1];
      wait_old[i] = wait_old[i+1];
      wait_new[i] = wait_new[i+1];
      wait_marked[i] = wait_marked[i+1];
    end
    wait_count--;
  endtask

  // expected decision of each cycle, checked on the next
  logic [LANES-1:0] pending = '0;
  logic [1:0]       pending_beam [LANES];
  int               expect_lane = -1;
  int               expect_index = -1;
  logic             expect_drop = 1'b0;
  logic             expect_full = 1'b0;
  logic [15:0]      ring_time_seen = '0;

  always @(posedge clk) begin
    if (dp_rst_n) begin

      // outputs of the decision made in the previous cycle
      checks++;
      if (lane_start != '0) begin
        for (int i = 0; i < wait_count; i++) begin
          if (wait_id[i] == job_stamp && wait_marked[i]) begin
            fail($sformatf("pair %0d started before its level", job_stamp));
          end
        end
      end
      checks++;
      if (expect_lane < 0 && lane_start != '0) begin
        fail($sformatf("lane_start %b with no lane due", lane_start));
      end else if (expect_lane >= 0 && lane_start != LANES'(1 << expect_lane)) begin
        fail($sformatf("lane_start %b, expected lane %0d", lane_start, expect_lane));
      end else if (expect_lane >= 0) begin
        int id;
        id = int'(wait_id[expect_index]);
        starts++;
        if (job_stamp != 32'(id) || job_beam != pair_beam[id] || job_ta != pair_ta[id]
            || job_d_lo != pair_d_lo[id] || {job_la, job_lb, job_lab} != pair_levels[id]) begin
          fail($sformatf("lane %0d got pair %0d with LA LB LAB %0d %0d %0d, expected pair %0d with %0d %0d %0d",
                         expect_lane, job_stamp, job_la, job_lb, job_lab, id, pair_levels[id][23:16],
                         pair_levels[id][15:8], pair_levels[id][7:0]));
        end
        remove(expect_index);
      end
      checks++;
      if (drop != expect_drop) begin
        fail($sformatf("drop %b, expected %b", drop, expect_drop));
      end
      if (expect_drop && !expect_full) begin
        for (int i = 0; i < wait_count; i++) begin
          if (wait_old[i]) begin
            pair_age_dropped[wait_id[i]] = 1'b1;
            remove(i);
            break;
          end
        end
        age_drops++;
      end

      // pending lanes and busy beams in this cycle
      for (int l = 0; l < LANES; l++) begin
        if (expect_lane == l) begin
          pending[l] = 1'b1;
          pending_beam[l] = job_beam;
        end
      end

      // this cycle's decision
      begin
        logic [3:0] busy;
        int lane;
        busy = '0;
        for (int l = 0; l < LANES; l++) begin
          if (lane_reading[l]) begin
            busy[lane_beam[2*l +: 2]] = 1'b1;
          end
          if (pending[l]) begin
            busy[pending_beam[l]] = 1'b1;
          end
        end
        lane = -1;
        for (int l = LANES - 1; l >= 0; l--) begin
          if (lane_free[l] && !pending[l]) begin
            lane = l;
          end
        end
        expect_lane = -1;
        expect_index = -1;
        for (int i = 0; i < wait_count && expect_index < 0; i++) begin
          if (!wait_old[i] && !wait_marked[i] && !busy[wait_beam[i]]) begin
            expect_index = i;
          end
        end
        if (lane >= 0 && expect_index >= 0) begin
          expect_lane = lane;
          if (pair_waited[wait_id[expect_index]]) begin
            waited_started++;
            for (int i = expect_index + 1; i < wait_count; i++) begin
              if (!wait_old[i] && !wait_marked[i] && !busy[wait_beam[i]]) begin
                waited_started_first++;
                break;
              end
            end
          end
        end
        expect_full = est_valid && wait_count == SLOTS;
        expect_drop = expect_full;
        for (int i = 0; i < wait_count; i++) begin
          if (wait_old[i] && i != expect_index) begin
            expect_drop = 1'b1;
          end
        end
      end

      // pending ends once the lane has dropped free
      for (int l = 0; l < LANES; l++) begin
        if (!lane_free[l]) begin
          pending[l] = 1'b0;
        end
      end

      // age flags for the next cycle, from this cycle's ring time
      for (int i = 0; i < wait_count; i++) begin
        wait_old[i] = 16'(ring_time - wait_ta[i]) > 16'(AGE_LIMIT);
        wait_new[i] = 1'b0;
      end

      // arrival
      if (est_valid && wait_count < SLOTS) begin
        wait_id[wait_count] = est_stamp;
        wait_beam[wait_count] = est_beam;
        wait_ta[wait_count] = est_ta;
        wait_old[wait_count] = 1'b0;
        wait_new[wait_count] = 1'b1;
        wait_marked[wait_count] = est_wait;
        wait_count++;
      end else if (est_valid) begin
        pair_full_dropped[est_stamp] = 1'b1;
        full_drops++;
      end

      // The level goes into the waiting pair of its beam, LB or LAB as
      // level_is_ab says, and the pair may start from the next cycle.
      if (level_valid) begin
        int found;
        int marked;
        int others;
        found = -1;
        marked = 0;
        others = 0;
        for (int i = 0; i < wait_count; i++) begin
          marked += int'(wait_marked[i]);
          if (wait_marked[i] && wait_beam[i] == level_beam) begin
            found = i;
          end else if (wait_beam[i] == level_beam) begin
            others++;
          end
        end
        if (found >= 0) begin
          int id;
          id = int'(wait_id[found]);
          wait_marked[found] = 1'b0;
          if (level_is_ab) begin
            pair_levels[id][7:0] = level_value;
          end else begin
            pair_levels[id][15:8] = level_value;
          end
          levels_written++;
          levels_beside_other += int'(others > 0);
          levels_several_waiting += int'(marked > 1);
        end else begin
          levels_unmatched++;
          levels_after_full_drop += int'(pair_full_dropped[level_for]);
          levels_after_age_drop += int'(pair_age_dropped[level_for]);
          levels_dropped_beside_other += int'(others > 0);
          if (!pair_full_dropped[level_for] && !pair_age_dropped[level_for]) begin
            fail($sformatf("the bench lost waiting pair %0d of beam %0d", level_for, level_beam));
          end
        end
      end
    end
  end

  // stimulus
  // Each beam has at most one pair whose level is still to come, as in the
  // chip, where B stays open long after its level. Its level follows
  // some cycles later, whether or not the pair was dropped.
  int   wait_rate = 0;
  int   level_delay_max = 3000;
  int   level_due [4];
  int   level_pair [4];

  initial begin
    for (int b = 0; b < 4; b++) begin
      level_due[b] = -1;
    end
  end

  task automatic send(input int beam, input int age, input logic marked = 1'b0);
    est_valid = 1'b1;
    est_wait = 1'b0;
    if (level_due[beam] < 0 && (marked || $urandom_range(99) < wait_rate)) begin
      est_wait = 1'b1;
      level_due[beam] = $urandom_range(3) == 0 ? $urandom_range(8, 1) : $urandom_range(level_delay_max, 1);
      level_pair[beam] = next_id;
    end
    pair_waited[next_id] = est_wait;
    pair_full_dropped[next_id] = 1'b0;
    pair_age_dropped[next_id] = 1'b0;
    est_beam = 2'(beam);
    est_ta = ring_time - 16'(age);
    est_d_lo = 11'($urandom_range(1199, 1));
    est_la = 8'($urandom);
    est_lb = 8'($urandom);
    est_lab = 8'($urandom);
    est_stamp = 32'(next_id);
    pair_beam[next_id] = est_beam;
    pair_ta[next_id] = est_ta;
    pair_d_lo[next_id] = est_d_lo;
    pair_levels[next_id] = {est_la, est_lb, est_lab};
    next_id++;
  endtask

  // at most one level a cycle
  task automatic levels_due();
    int order;
    level_valid = 1'b0;
    order = $urandom_range(3);
    for (int n = 0; n < 4; n++) begin
      int b;
      b = (order + n) % 4;
      if (level_due[b] == 0 && !level_valid) begin
        level_valid = 1'b1;
        level_beam = 2'(b);
        level_is_ab = 1'($urandom);
        level_value = 8'($urandom);
        level_for = level_pair[b];
        level_due[b] = -1;
      end else if (level_due[b] > 0) begin
        level_due[b]--;
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    est_valid = 1'b0;
    levels_due();
  endtask

  task automatic run_phase(input int cycles, input int rate, input int step, input int max_age);
    for (int n = 0; n < cycles; n++) begin
      next_cycle();
      if (n % 12 == 0) begin
        ring_time = ring_time + 16'(step);
      end
      if ($urandom_range(rate - 1) == 0) begin
        send($urandom_range(3), $urandom_range(max_age));
      end
    end
    next_cycle();
  endtask

  // let every level still due arrive
  task automatic finish_levels();
    while (level_due[0] >= 0 || level_due[1] >= 0 || level_due[2] >= 0 || level_due[3] >= 0) begin
      next_cycle();
    end
    next_cycle();
  endtask

  initial begin
    repeat (3) @(negedge clk);
    dp_rst_n = 1'b1;

    // light traffic, short jobs: pairs start at once
    hold_min = 20;
    hold_max = 60;
    run_phase(20000, 200, 1, 100);

    // a burst on one beam, then on all beams, to fill the table
    for (int n = 0; n < 12; n++) begin
      next_cycle();
      send(2, 0);
    end
    for (int n = 0; n < 12; n++) begin
      next_cycle();
      send(n % 4, 0);
    end
    next_cycle();
    run_phase(5000, 1000000, 1, 0);

    // Waiting pairs behind busy lanes: a waiting pair first, then younger
    // pairs of every beam, its own too, and its level after them. The last
    // burst puts waiting pairs into a full table, which drops them.
    hold_min = 300;
    hold_max = 900;
    level_delay_max = 400;
    for (int round = 0; round < 40; round++) begin
      next_cycle();
      send(round % 4, 0, 1'b1);
      for (int n = 0; n < 5; n++) begin
        next_cycle();
        send((round + n) % 4, 0);
      end
      run_phase(300, 1000000, 1, 0);
    end
    for (int round = 0; round < 10; round++) begin
      for (int n = 0; n < 12; n++) begin
        next_cycle();
        send(n % 4, 0, n >= 8);
      end
      run_phase(3000, 1000000, 1, 0);
    end
    finish_levels();
    run_phase(5000, 1000000, 1, 0);

    // from here on a third of the pairs wait for a level
    wait_rate = 33;
    level_delay_max = 3000;
    hold_min = 20;
    hold_max = 60;
    run_phase(20000, 200, 1, 100);

    // long jobs with a fast ring: pairs age out while they wait
    hold_min = 300;
    hold_max = 900;
    run_phase(60000, 60, 40, 3900);

    // pairs that arrive already close to the limit
    hold_min = 20;
    hold_max = 200;
    run_phase(30000, 30, 4, 3968);

    finish_levels();
    repeat (2000) next_cycle();
    $display("dispatch_tb: pairs %0d, starts %0d, full drops %0d, age drops %0d, waiting %0d",
             next_id, starts, full_drops, age_drops, wait_count);
    $display("dispatch_tb: levels %0d written (%0d beside a pair of the beam that did not wait, %0d with other beams waiting), %0d for dropped pairs (%0d full, %0d age, %0d beside a pair of the beam); %0d waited pairs started, %0d ahead of a younger one",
             levels_written, levels_beside_other, levels_several_waiting, levels_unmatched,
             levels_after_full_drop, levels_after_age_drop, levels_dropped_beside_other, waited_started,
             waited_started_first);
    checks++;
    if (starts + full_drops + age_drops + wait_count != next_id) begin
      fail("pairs were lost or doubled");
    end
    checks++;
    if (full_drops == 0 || age_drops == 0 || starts == 0) begin
      fail("a rule was never exercised");
    end
    checks++;
    if (levels_beside_other == 0 || levels_several_waiting == 0 || levels_after_full_drop == 0
        || levels_after_age_drop == 0 || levels_dropped_beside_other == 0 || waited_started_first == 0) begin
      fail("a rule of the waiting pairs was never exercised");
    end
    $display("dispatch_tb: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
