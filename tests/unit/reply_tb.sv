// Unit bench of the reply path: msd_reply_queue, msd_sram_sp256x64, msd_reply_out
`timescale 1ns / 1ps

module reply_tb;

  import msd_pkg::*;

  localparam real CLK_HALF = 4.1665;
  localparam real PERIOD = 2.0 * CLK_HALF;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;
  logic dp_hold = 1'b0;
  logic dp_rst_n;
  logic downlink_pin = 1'b1;
  logic downlink_ready;

  logic rec_push = 1'b0;
  logic [159:0] rec_data = '0;
  logic rec_space;
  logic head_valid;
  logic [159:0] head_data;
  logic head_pop;
  logic [7:0] rpl_data;
  logic rpl_valid;
  logic rpl_clk;
  logic record_sent;

  logic bist_en = 1'b0;
  logic bist_op = 1'b0;
  logic bist_write = 1'b0;
  logic [8:0] bist_addr = '0;
  logic bist_value = 1'b0;
  logic bist_check = 1'b0;
  logic bist_clear = 1'b0;
  logic bist_fail;

  int errors = 0;
  int sequence_number = 0;
  int received = 0;
  int records_counted = 0;
  int cut_records = 0;
  logic cut_allowed = 1'b0;
  logic [159:0] expected [$];

  always #(CLK_HALF) clk = ~clk;

  msd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // Datapath reset as the core makes it: rst_n or the BIST hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_n <= 1'b0;
    end else begin
      dp_rst_n <= !dp_hold;
    end
  end

  msd_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (downlink_pin),
    .q     (downlink_ready)
  );

  msd_reply_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_rst_n   (dp_rst_n),
    .rec_push   (rec_push),
    .rec_data   (rec_data),
    .rec_space  (rec_space),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  msd_reply_out u_out (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .downlink_ready (downlink_ready),
    .rpl_data       (rpl_data),
    .rpl_valid      (rpl_valid),
    .rpl_clk        (rpl_clk),
    .record_sent    (record_sent)
  );

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  task automatic section(input string name);
    $display("-- %0t: %s", $realtime, name);
    $fflush();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(20ms);
    $display("REPLY TB FAIL: watchdog");
    $fatal(1);
  end

  // rpl_clk: every high pulse one core period, at least two periods low
  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  realtime data_time = 0.0;

  always @(posedge rpl_clk) begin
    check($realtime - fall_time >= 2.0 * PERIOD - 0.01, "rpl_clk low for less than two core cycles");
    check($realtime - data_time >= 2.0 * PERIOD - 0.01, "rpl_data or rpl_valid changed less than two cycles before rpl_clk rose");
    rise_time = $realtime;
  end

  always @(negedge rpl_clk) begin
    check($realtime - rise_time > PERIOD - 0.01 && $realtime - rise_time < PERIOD + 0.01,
          $sformatf("rpl_clk high for %0.3f ns", $realtime - rise_time));
    check($realtime == data_time || $realtime - data_time >= PERIOD - 0.01, "rpl_data or rpl_valid changed while rpl_clk was high");
    fall_time = $realtime;
  end

  always @(rpl_data or rpl_valid) begin
    data_time = $realtime;
  end

  // Framer: takes a byte at each rising edge of rpl_clk
  logic [159:0] frame;
  int frame_bytes = 0;
  realtime ready_low_since = 0.0;

  always @(negedge downlink_pin) ready_low_since = $realtime;

  always @(posedge rpl_clk) begin
    if (rpl_valid) begin
      if (frame_bytes == 0) begin
        check(downlink_pin || $realtime - ready_low_since < 6.0 * PERIOD, "record started while downlink_ready was low");
      end
      frame = {frame[151:0], rpl_data};
      frame_bytes++;
      if (frame_bytes == RECORD_BYTES) begin
        if (expected.size() == 0) begin
          check(1'b0, "record on the bus with none expected");
        end else begin
          check(frame == expected[0], $sformatf("record %0d: got %h, expected %h", received, frame, expected[0]));
          void'(expected.pop_front());
        end
        received++;
        frame_bytes = 0;
      end
    end else if (frame_bytes != 0) begin
      check(cut_allowed, "record cut without a reset");
      cut_records++;
      frame_bytes = 0;
    end
  end

  always @(posedge clk) begin
    if (record_sent) begin
      records_counted++;
    end
  end

  // Result stage: a pair of records, B after a gap of some cycles
  function automatic logic [159:0] make_record();
    logic [159:0] value;
    for (int i = 0; i < 5; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    value[151:136] = 16'(sequence_number);
    sequence_number++;
    return value;
  endfunction

  task automatic push_pair(input int gap);
    logic [159:0] record_a;
    logic [159:0] record_b;
    record_a = make_record();
    record_b = make_record();
    @(negedge clk iff rec_space);
    rec_push = 1'b1;
    rec_data = record_a;
    expected.push_back(record_a);
    @(negedge clk);
    if (gap > 0) begin
      rec_push = 1'b0;
      repeat (gap) @(negedge clk);
      rec_push = 1'b1;
    end
    rec_data = record_b;
    expected.push_back(record_b);
    @(negedge clk);
    rec_push = 1'b0;
  endtask

  task automatic wait_drained(input int limit);
    int cycles = 0;
    while ((expected.size() != 0 || frame_bytes != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(expected.size() == 0, $sformatf("%0d records not received", expected.size()));
  endtask

  // BIST bus operation, as the engine broadcasts it
  task automatic bist_operation(input logic write, input int addr, input logic value, input logic checked);
    @(negedge clk);
    bist_op = 1'b1;
    bist_write = write;
    bist_addr = 9'(addr);
    bist_value = value;
    bist_check = checked;
    @(negedge clk);
    bist_op = 1'b0;
    bist_check = 1'b0;
  endtask

  task automatic bist_sweep(input logic write, input logic value, input logic checked);
    for (int a = 0; a < 512; a++) begin
      bist_operation(write, a, value, checked);
    end
  endtask

  int accepted;
  int sent_before;
  int wait_cycles;
  int reset_phase;

  initial begin
    #(37.0);
    rst_pin_n = 1'b0;
    #(200.0);
    rst_pin_n = 1'b1;

    section("rpl_clk starts six core cycles after rst_n rises");
    begin
      int edges = 0;
      @(negedge clk);
      rst_pin_n = 1'b0;
      #(200.0);
      rst_pin_n = 1'b1;
      while (!rpl_clk && edges < 20) begin
        @(posedge clk);
        edges++;
        #(0.1);
      end
      check(edges <= 6, $sformatf("first rpl_clk rise %0d core edges after rst_n rose", edges));
    end

    section("pairs with downlink_ready high, pushed at once after reset");
    push_pair(0);
    for (int p = 0; p < 9; p++) begin
      push_pair(p % 4);
    end
    wait_drained(4000);
    check(records_counted == 20, $sformatf("record_sent pulsed %0d times", records_counted));

    section("back-to-back records");
    begin
      realtime first_rise;
      for (int p = 0; p < 3; p++) begin
        push_pair(0);
      end
      @(posedge rpl_clk iff rpl_valid);
      first_rise = $realtime;
      sent_before = received;
      wait_drained(4000);
      @(negedge rpl_clk);
      check(rise_time - first_rise < 6.0 * RECORD_BYTES * 3.0 * PERIOD - 1.0,
            "six queued records leave with no gap between them");
    end

    section("downlink_ready low between records");
    downlink_pin = 1'b0;
    repeat (10) @(negedge clk);
    for (int p = 0; p < 5; p++) begin
      push_pair(1);
    end
    sent_before = received;
    repeat (600) begin
      @(negedge clk);
      check(!rpl_valid, "rpl_valid high while downlink_ready is low between records");
    end
    downlink_pin = 1'b1;
    wait_drained(4000);

    section("downlink_ready toggled inside records");
    fork
      for (int p = 0; p < 20; p++) begin
        push_pair($urandom_range(0, 5));
      end
      repeat (150) begin
        #($urandom_range(20, 400) * 1.0 + 0.123);
        downlink_pin = ~downlink_pin;
      end
    join
    downlink_pin = 1'b1;
    wait_drained(10000);

    section("queue full with downlink_ready low");
    downlink_pin = 1'b0;
    repeat (10) @(negedge clk);
    accepted = 0;
    wait_cycles = 0;
    while (wait_cycles < 200) begin
      @(negedge clk);
      if (rec_space) begin
        push_pair(0);
        accepted += 2;
        wait_cycles = 0;
      end else begin
        wait_cycles++;
      end
    end
    check(accepted == QUEUE_SLOTS + 1, $sformatf("queue took %0d records, expected 85 slots and the head", accepted));
    check(!rec_space, "rec_space low when full");
    downlink_pin = 1'b1;
    wait_drained(20000);

    section("wrap-around, 300 records");
    for (int p = 0; p < 150; p++) begin
      push_pair($urandom_range(0, 8));
    end
    wait_drained(30000);
    check(sequence_number > 3 * 255 / 3, "pointers wrapped");

    section("rst_n in mid-record at every rpl_clk phase");
    for (int r = 0; r < 24; r++) begin
      for (int p = 0; p < 4; p++) begin
        push_pair(0);
      end
      @(posedge rpl_clk iff rpl_valid);
      repeat (r + 7) @(posedge clk);
      #(0.5 + 0.33 * r);
      cut_allowed = 1'b1;
      if ((r / 3) % 2 == 1) begin
        @(negedge clk);
        dp_hold = 1'b1;
      end else begin
        rst_pin_n = 1'b0;
      end
      repeat (6) @(posedge clk);
      #(0.1);
      check(!rpl_clk && !rpl_valid, "rpl_clk and rpl_valid low within six cycles of reset");
      repeat (18) begin
        @(posedge clk);
        #(0.1);
        check(!rpl_clk && !rpl_valid && !rec_space && !head_valid, "outputs held low in reset");
      end
      rst_pin_n = 1'b1;
      dp_hold = 1'b0;
      expected.delete();
      repeat (30) @(posedge clk);
      cut_allowed = 1'b0;
      push_pair(0);
      wait_drained(4000);
    end
    check(cut_records > 0, "some records were cut");

    section("memory BIST on the queue macro");
    @(negedge clk);
    dp_hold = 1'b1;
    repeat (4) @(negedge clk);
    bist_en = 1'b1;
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_sweep(1'b1, 1'b0, 1'b0);
    bist_sweep(1'b0, 1'b0, 1'b1);
    for (int a = 256; a < 512; a += 37) begin
      bist_operation(1'b1, a, 1'b1, 1'b0);
    end
    bist_sweep(1'b0, 1'b0, 1'b1);
    bist_sweep(1'b1, 1'b1, 1'b0);
    bist_sweep(1'b0, 1'b1, 1'b1);
    repeat (4) @(negedge clk);
    check(!bist_fail, "BIST passes on a good macro, addresses above 255 ignored");
    bist_operation(1'b0, 17, 1'b0, 1'b0);
    repeat (4) @(negedge clk);
    check(!bist_fail, "unchecked read does not fail");
    bist_operation(1'b0, 17, 1'b0, 1'b1);
    repeat (4) @(negedge clk);
    check(bist_fail, "checked read against the wrong background fails");
    bist_operation(1'b0, 18, 1'b1, 1'b1);
    repeat (4) @(negedge clk);
    check(bist_fail, "bist_fail is sticky");
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (2) @(negedge clk);
    check(!bist_fail, "bist_clear clears bist_fail");
    @(negedge clk);
    bist_en = 1'b0;
    repeat (2) @(negedge clk);
    dp_hold = 1'b0;
    repeat (4) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      push_pair(p);
    end
    wait_drained(4000);

    if (errors == 0) begin
      $display("REPLY TB PASS");
    end else begin
      $display("REPLY TB FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
