// Sample FIFO reset in the capture, with entries left unread
`timescale 1ns/1ps

module sample_fifo_tb;

  localparam realtime PERIOD = 8.333;
  localparam realtime SAMPLE_PERIOD = 25.0;
  localparam realtime RESET_LOW = 200.0;
  localparam realtime HOLD = 125.0;
  localparam int POINTS = 24;
  localparam int SETTLE_SAMPLES = 60;
  localparam int LEAST_UNREAD = 3;
  localparam int LEAST_OUT = 40;

  // Edges of rst_n stay this far from the clock edges, so that no point
  // depends on the simulator's order of events.
  localparam realtime EDGE_MARGIN = 0.5;

  int errors = 0;
  int point_errors = 0;

  // at most four messages a point
  task automatic fail(input string message);
    errors++;
    point_errors++;
    if (point_errors <= 4) $display("ERROR %0t: %s", $time, message);
  endtask

  // clocks
  // The core clock stops low at the end of a cycle when core_running falls,
  // and restarts with a rising edge as soon as it rises again.
  logic smp_clk = 1'b0;
  logic clk = 1'b0;
  bit   core_running = 1'b1;

  always #12.5 smp_clk = !smp_clk;

  initial forever begin
    wait (core_running);
    clk = 1'b1;
    #4.167;
    clk = 1'b0;
    #4.166;
  end

  // resets as the core makes them from the pad
  logic rst_pad_n = 1'b0;
  logic core_rst_n;
  logic smp_rst_n;
  logic dp_rst_n;

  msd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  msd_reset_sync u_sample_reset (
    .clk       (smp_clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (smp_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_rst_n <= 1'b0;
    end else begin
      dp_rst_n <= 1'b1;
    end
  end

  // sample bus
  // Sample n carries beam n mod 4 and the value 1 + n mod 255, so no value
  // is 0 and no sample within 1,020 of another looks the same.
  function automatic logic [1:0] beam_of(input int index);
    return 2'(index % 4);
  endfunction

  function automatic logic [7:0] value_of(input int index);
    return 8'(1 + index % 255);
  endfunction

  int         bus_index = 0;
  logic [7:0] smp_data = 8'h01;
  logic       smp_frame = 1'b1;

  always @(posedge smp_clk) begin
    #6.0;
    bus_index++;
    smp_data = value_of(bus_index);
    smp_frame = beam_of(bus_index) == 2'd0;
  end

  logic        sample_valid;
  logic [1:0]  sample_beam;
  logic [7:0]  sample_value;
  logic [15:0] sample_time;
  logic        ring_wr_en;
  logic [2:0]  ring_wr_bank;
  logic [8:0]  ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic [15:0] ring_time;
  logic        fifo_overflow;

  msd_capture dut (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_frame     (smp_frame),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .dp_rst_n      (dp_rst_n),
    .sample_valid  (sample_valid),
    .sample_beam   (sample_beam),
    .sample_value  (sample_value),
    .sample_time   (sample_time),
    .ring_wr_en    (ring_wr_en),
    .ring_wr_bank  (ring_wr_bank),
    .ring_wr_addr  (ring_wr_addr),
    .ring_wr_data  (ring_wr_data),
    .ring_time     (ring_time),
    .fifo_overflow (fifo_overflow)
  );

  // first sample after a release
  // The smp_clk domain leaves reset at the second rising edge after rst_n
  // rises, so the first smp_frame that the capture sees is on the bus at
  // the third edge or later.
  int next_index = -1;
  int out_count = 0;
  int edges_since_release = -1;
  int first_index = -1;
  int first_edge = -1;

  always @(posedge smp_clk) begin
    if (edges_since_release >= 0) begin
      edges_since_release++;
      if (first_index < 0 && edges_since_release >= 3 && smp_frame) begin
        first_index = bus_index;
        first_edge = edges_since_release;
        next_index = bus_index;
      end
    end
  end

  // outputs
  // Sample n was written before the reset if the bus had moved past it
  // when rst_n fell.
  int reset_index = 0;

  function automatic string describe(input logic [1:0] beam, input logic [7:0] value);
    string side;
    for (int index = bus_index; index >= 0 && index > bus_index - 1020; index--) begin
      if (beam_of(index) == beam && value_of(index) == value) begin
        side = "after";
        if (index < reset_index) side = "before";
        return $sformatf("sample %0d, written %s the reset", index, side);
      end
    end
    return "no sample that the bus carried";
  endfunction

  always @(negedge clk) begin
    if (sample_valid) begin
      if (next_index < 0) begin
        fail($sformatf("beam %0d value 0x%02x (%s) came out before the first sample written after the reset",
                       sample_beam, sample_value, describe(sample_beam, sample_value)));
      end else if (sample_beam != beam_of(next_index) || sample_value != value_of(next_index)) begin
        string due;
        due = $sformatf("sample %0d (beam %0d value 0x%02x)", next_index, beam_of(next_index), value_of(next_index));
        if (next_index == first_index) due = {due, ", the first written after the reset,"};
        fail($sformatf("beam %0d value 0x%02x (%s) came out where %s was due", sample_beam, sample_value,
                       describe(sample_beam, sample_value), due));
        next_index++;
      end else begin
        next_index++;
        out_count++;
      end
    end
  end

  // reset
  task automatic pulse_reset;
    rst_pad_n = 1'b0;
    reset_index = bus_index;
    next_index = -1;
    first_index = -1;
    edges_since_release = -1;
    #(RESET_LOW);
    rst_pad_n = 1'b1;
    edges_since_release = 0;
  endtask

  function automatic realtime wrap(input realtime value, input realtime period);
    return value - $floor(value / period) * period;
  endfunction

  function automatic bit clear_of_edges(input realtime phase, input realtime period);
    return phase >= EDGE_MARGIN && phase <= period - EDGE_MARGIN;
  endfunction

  task automatic settle_and_check(input int point, input realtime fall_offset, input int unread);
    string verdict;
    repeat (SETTLE_SAMPLES) @(posedge smp_clk);
    if (first_index < 0) fail("no smp_frame seen after the release");
    if (out_count < LEAST_OUT) fail($sformatf("only %0d samples came out after the release", out_count));
    if (next_index < bus_index - 6) fail($sformatf("sample %0d is still due with sample %0d on the bus", next_index, bus_index));
    if (fifo_overflow) fail("FIFO overflow reported");
    verdict = "pass";
    if (point_errors > 0) verdict = "FAIL";
    if (point >= 0) begin
      $display("point %2d: rst_n falls %6.2f ns after clk restarts, %0d entries unread, first frame at edge %0d after the release, %0d out, %s",
               point, fall_offset, unread, first_edge, out_count, verdict);
    end
  endtask

  initial begin
    int unread;
    int thin_points;

    // power-on reset, checked like the others
    #(RESET_LOW + 4.0);
    rst_pad_n = 1'b1;
    edges_since_release = 0;
    out_count = 0;
    settle_and_check(-1, 0.0, 0);

    // Each point stops clk for HOLD so that the FIFO fills, restarts it at
    // a phase against smp_clk that follows the golden ratio, and lowers
    // rst_n at an offset from the restart that grows by 4.5 ns a point.
    thin_points = 0;
    for (int point = 0; point < POINTS; point++) begin
      realtime restart_phase;
      realtime fall_offset;
      realtime base;

      point_errors = 0;
      restart_phase = EDGE_MARGIN + wrap(point * 0.6180339887, 1.0) * (SAMPLE_PERIOD - 2 * EDGE_MARGIN);
      fall_offset = -60.0 + 4.5 * point;
      while (!clear_of_edges(wrap(HOLD + restart_phase + fall_offset, SAMPLE_PERIOD), SAMPLE_PERIOD) ||
             !clear_of_edges(wrap(fall_offset + RESET_LOW, PERIOD), PERIOD) ||
             (fall_offset >= 0.0 && !clear_of_edges(wrap(fall_offset, PERIOD), PERIOD))) begin
        fall_offset = fall_offset + 0.7;
      end

      @(posedge smp_clk);
      base = $realtime;
      #1.0;
      core_running = 1'b0;
      fork
        begin
          #(base + HOLD + restart_phase - $realtime);
          core_running = 1'b1;
        end
        begin
          #(base + HOLD + restart_phase + fall_offset - $realtime);

          // entries written and not yet read, from the FIFO's own pointers
          unread = int'(4'(dut.u_fifo.wr_binary - dut.u_fifo.rd_binary));
          if (unread < LEAST_UNREAD) thin_points++;
          out_count = 0;
          pulse_reset();
        end
      join
      settle_and_check(point, fall_offset, unread);
    end

    if (thin_points > 0) begin
      errors++;
      $display("ERROR: %0d points had fewer than %0d entries unread when rst_n fell", thin_points, LEAST_UNREAD);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
