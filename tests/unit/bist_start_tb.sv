// JTAG memory BIST start against the rise of rst_n, on the padded chip
`timescale 1ns/1ps

module bist_start_tb;

  localparam realtime PERIOD = 8.333;
  localparam realtime TCK_PERIOD = 100.0;
  localparam realtime RESET_LOW = 300.0;

  // distances of the Update-DR edge after the rise of rst_n, a whole sweep
  // and a finer one across the window at eight phases against clk
  localparam realtime FIRST_DISTANCE = -200.0;
  localparam realtime LAST_DISTANCE = 200.0;
  localparam realtime STEP = 0.5;
  localparam realtime FINE_FIRST = 14.0;
  localparam realtime FINE_LAST = 28.0;
  localparam realtime FINE_STEP = 0.25;
  localparam int FINE_PHASES = 8;
  localparam realtime ALWAYS_TAKEN = 100.0;
  localparam realtime LATE_READ = 10000.0;

  // Edges of the sampled signals stay this far from a clk rising edge, so
  // that no point depends on the simulator's order of events.
  localparam realtime EDGE_MARGIN = 0.3;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h03;

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // clocks
  logic clk = 1'b0;
  logic smp_clk = 1'b0;

  initial forever begin
    #4.166 clk = 1'b1;
    #4.167 clk = 1'b0;
  end

  always #12.5 smp_clk = !smp_clk;

  // pads
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b1;

  wire [7:0] rpl_data;
  wire       rpl_valid;
  wire       rpl_clk;
  wire       spi_miso;
  wire       jtag_tdo;
  wire       bist_done;

  nkongsamba dut (
    .smp_data       (8'h00),
    .smp_frame      (1'b0),
    .smp_clk        (smp_clk),
    .rpl_data       (rpl_data),
    .rpl_valid      (rpl_valid),
    .rpl_clk        (rpl_clk),
    .clk            (clk),
    .rst_n          (rst_n),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .pps            (1'b0),
    .downlink_ready (1'b1),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .bist_done      (bist_done)
  );

  // A two-state simulator shows a floating pad as 0, so a read checks the
  // pad's enable as well.
  wire miso_enabled = dut.u_pad_spi_miso.c2p_en;

  // TAP master
  // TMS and TDI change 5 ns after the falling edge of TCK. A cycle begins
  // with TCK low and ends with its falling edge.
  task automatic tck_cycle(input logic tms, input logic tdi);
    #5.0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    #45.0;
    jtag_tck = 1'b1;
    #50.0;
    jtag_tck = 1'b0;
  endtask

  task automatic load_mbist_instruction;
    logic [3:0] code = 4'b1000;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i]);
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  // MBIST DR scan with bit 0 set, from Run-Test/Idle. The toggle flips on
  // the falling edge that ends the sixth cycle, 600 ns after the call.
  localparam realtime UPDATE_AFTER_CALL = 6 * TCK_PERIOD;

  task automatic mbist_start_scan;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b1);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  // SPI master, mode 0 at 10 MHz
  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [23:0] frame;
    bit          floated;
    frame = {1'b0, address, 16'h0000};
    value = '0;
    floated = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[23];
    #50.0;
    for (int i = 0; i < 24; i++) begin
      if (i >= 8) begin
        value[23 - i] = spi_miso;
        if (!miso_enabled) floated = 1'b1;
      end
      spi_sclk = 1'b1;
      #50.0;
      spi_sclk = 1'b0;
      spi_mosi = (i < 23) ? frame[22 - i] : 1'b0;
      #50.0;
    end
    spi_cs_n = 1'b1;
    #150.0;
    if (floated) fail($sformatf("spi_miso floating in a read of 0x%02x", address));
  endtask

  // sweep
  function automatic realtime wrap(input realtime value, input realtime period);
    return value - $floor(value / period) * period;
  endfunction

  function automatic string outcome(input bit taken);
    if (taken) return "taken";
    return "dropped";
  endfunction

  function automatic bit clear_of_edges(input realtime phase);
    return phase >= EDGE_MARGIN && phase <= PERIOD - EDGE_MARGIN;
  endfunction

  localparam int COARSE_POINTS = $rtoi((LAST_DISTANCE - FIRST_DISTANCE) / STEP + 0.5) + 1;
  localparam int FINE_POINTS = ($rtoi((FINE_LAST - FINE_FIRST) / FINE_STEP + 0.5) + 1) * FINE_PHASES;
  localparam int POINTS = COARSE_POINTS + FINE_POINTS;

  realtime distance_of [POINTS];
  realtime phase_of [POINTS];
  bit      taken_of [POINTS];

  // One point: the Update-DR edge comes phase ns after a clk rising edge,
  // and rst_n rises distance ns before it.
  task automatic run_point(input realtime distance, input realtime phase, output bit taken);
    realtime base;
    realtime update_time;
    realtime rise_time;
    realtime read_time;
    logic [15:0] status;

    @(posedge clk);
    base = $realtime;
    update_time = base + 120 * PERIOD + phase;
    rise_time = update_time - distance;

    fork
      begin
        #(rise_time - RESET_LOW - $realtime);
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
      end
      begin
        #(update_time - UPDATE_AFTER_CALL - $realtime);
        mbist_start_scan();
      end
    join

    read_time = (rise_time > update_time ? rise_time : update_time) + 300.0;
    if (read_time > $realtime) #(read_time - $realtime);
    spi_read(ADDR_STATUS, status);
    if (bist_done !== 1'b0) fail($sformatf("bist_done high at distance %0.2f ns", distance));
    taken = 1'b0;
    if (status == 16'h0004) begin
      taken = 1'b1;
    end else if (status != 16'h0000) begin
      fail($sformatf("STATUS 0x%04x at distance %0.2f ns, neither idle nor running", status, distance));
    end

    // a start made in reset is read again later, for a run that begins late
    if (distance < 0.0 && !taken) begin
      #(LATE_READ);
      spi_read(ADDR_STATUS, status);
      if (status != 16'h0000) begin
        fail($sformatf("STATUS 0x%04x %0.1f us after a start %0.2f ns before rst_n rose", status,
                       LATE_READ / 1000.0, -distance));
        taken = 1'b1;
      end
    end
  endtask

  // a run that is let finish, so that a running STATUS is known to be a run
  task automatic run_to_end;
    realtime update_time;
    logic [15:0] status;
    int cycles;

    rst_n = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
    #500.0;
    mbist_start_scan();
    update_time = $realtime - TCK_PERIOD;
    fork
      wait (bist_done === 1'b1);
      #80us;
    join_any
    disable fork;
    cycles = $rtoi(($realtime - update_time) / PERIOD);
    if (bist_done !== 1'b1 || cycles < 4000 || cycles > 6600) begin
      fail($sformatf("bist_done %0d cycles after the last start, expected 4,000 to 6,600", cycles));
    end
    spi_read(ADDR_STATUS, status);
    if (status != 16'h0001) fail($sformatf("STATUS 0x%04x after the run, expected 0x0001", status));
    $display("last start ran to bist_done in %0d cycles, STATUS 0x%04x", cycles, status);
  endtask

  // TAP reset alone after a JTAG start. jtag_trst_n falls for 100 ns at
  // each delay after the Update-DR edge (while the start crosses into clk,
  // and during the run) or after bist_done rises. TCK runs only for scans,
  // so from 200 ns on the reset comes with TCK stopped. Each start must
  // run exactly once and no TAP reset may start a run. The toggle flips at
  // every start, so the resets meet it at 1 and at 0.
  localparam realtime TRST_LOW = 100.0;
  localparam realtime RUN_LIMIT = 80000.0;
  localparam realtime QUIET = 2000.0;
  localparam int TRST_POINTS = 18;
  localparam realtime TRST_DELAY [TRST_POINTS] = '{0.5, 2.0, 4.0, 6.0, 8.0, 12.0, 16.0, 20.0, 24.0, 30.0, 50.0,
                                                   100.0, 1000.0, 20000.0, 5.0, 100.0, 1000.0, 5000.0};
  localparam int TRST_AFTER_DONE = 14;

  int done_rises = 0;
  int done_falls = 0;

  always @(posedge bist_done) done_rises++;
  always @(negedge bist_done) done_falls++;

  task automatic trst_pulse(input realtime at);
    #(at - $realtime);
    jtag_trst_n = 1'b0;
    #(TRST_LOW);
    jtag_trst_n = 1'b1;
  endtask

  task automatic trst_point(input int point);
    realtime waited_from;
    realtime update_time;
    realtime trst_time;
    realtime phase;
    logic [15:0] status;
    int rises;
    int falls;
    int cycles;
    string what;

    // no run left from the point before, and the TAP in Run-Test/Idle
    waited_from = $realtime;
    while (bist_done !== 1'b1 && $realtime - waited_from < RUN_LIMIT) begin
      @(posedge clk);
    end
    tck_cycle(1'b0, 1'b0);
    load_mbist_instruction();
    rises = done_rises;
    falls = done_falls;

    // Update-DR edge at a phase against clk that moves from point to point
    @(posedge clk);
    phase = EDGE_MARGIN + wrap(point * 0.6180339887, 1.0) * (PERIOD - 2 * EDGE_MARGIN);
    update_time = $realtime + 80 * PERIOD + phase;
    if (point < TRST_AFTER_DONE) begin
      what = $sformatf("jtag_trst_n %0.1f ns after the Update-DR edge", TRST_DELAY[point]);
      trst_time = update_time + TRST_DELAY[point];
      fork
        begin
          #(update_time - UPDATE_AFTER_CALL - $realtime);
          mbist_start_scan();
        end
        trst_pulse(trst_time);
      join
    end else begin
      what = $sformatf("jtag_trst_n %0.1f ns after bist_done", TRST_DELAY[point]);
      #(update_time - UPDATE_AFTER_CALL - $realtime);
      mbist_start_scan();
    end

    while (!(done_falls != falls && bist_done === 1'b1) && $realtime - update_time < RUN_LIMIT) begin
      @(posedge clk);
    end
    cycles = $rtoi(($realtime - update_time) / PERIOD);
    if (done_falls == falls) begin
      fail($sformatf("%s: bist_done stayed high, so the start did not run", what));
    end else if (bist_done !== 1'b1 || cycles < 4000 || cycles > 6600) begin
      fail($sformatf("%s: bist_done %0d cycles after the start, expected 4,000 to 6,600", what, cycles));
    end
    if (point >= TRST_AFTER_DONE) begin
      trst_time = $realtime + TRST_DELAY[point];
      trst_pulse(trst_time);
    end else if (trst_time + TRST_LOW > $realtime) begin
      #(trst_time + TRST_LOW - $realtime);
    end

    #(QUIET);
    spi_read(ADDR_STATUS, status);
    if (status != 16'h0001 || bist_done !== 1'b1 || done_rises != rises + 1 || done_falls != falls + 1) begin
      fail($sformatf("%s: STATUS 0x%04x, bist_done %b, fell %0d and rose %0d times, expected STATUS 0x0001 and one run",
                     what, status, bist_done, done_falls - falls, done_rises - rises));
    end
  endtask

  initial begin
    logic [15:0] id;
    realtime earliest_taken;
    realtime latest_dropped;
    int      taken_count;
    int      third_edge_agrees;
    bit      verbose;

    verbose = $test$plusargs("verbose");

    // TRST falls after time zero so that its edge resets the TAP
    #10.0;
    jtag_trst_n = 1'b0;
    #200.0;
    jtag_trst_n = 1'b1;
    #100.0;
    rst_n = 1'b1;
    #200.0;
    tck_cycle(1'b0, 1'b0);
    load_mbist_instruction();
    spi_read(ADDR_ID, id);
    if (id != 16'h4D53) fail($sformatf("ID reads 0x%04x", id));

    // In the whole sweep the Update-DR phase against clk follows the golden
    // ratio from point to point, so every distance meets a different phase.
    for (int point = 0; point < POINTS; point++) begin
      realtime distance;
      realtime phase;
      if (point < COARSE_POINTS) begin
        distance = FIRST_DISTANCE + point * STEP;
        phase = EDGE_MARGIN + wrap(point * 0.6180339887, 1.0) * (PERIOD - 2 * EDGE_MARGIN);
      end else begin
        distance = FINE_FIRST + ((point - COARSE_POINTS) / FINE_PHASES) * FINE_STEP;
        phase = EDGE_MARGIN + ((point - COARSE_POINTS) % FINE_PHASES + 0.5) / FINE_PHASES * (PERIOD - 2 * EDGE_MARGIN);
      end
      while (!clear_of_edges(wrap(phase - distance, PERIOD))) begin
        phase = phase + 0.7;
        if (phase > PERIOD - EDGE_MARGIN) phase = phase - (PERIOD - 2 * EDGE_MARGIN);
      end
      distance_of[point] = distance;
      phase_of[point] = phase;
      run_point(distance, phase, taken_of[point]);
      if (verbose) begin
        $display("distance %6.2f ns, Update-DR %0.3f ns after a clk edge, rst_n %0.3f ns after one: %s",
                 distance, phase, wrap(phase - distance, PERIOD), outcome(taken_of[point]));
      end
    end

    // checks and window
    earliest_taken = LAST_DISTANCE + 1.0;
    latest_dropped = FIRST_DISTANCE - 1.0;
    taken_count = 0;
    for (int point = 0; point < POINTS; point++) begin
      if (taken_of[point]) begin
        taken_count++;
        if (distance_of[point] < earliest_taken) earliest_taken = distance_of[point];
        if (distance_of[point] < 0.0) begin
          fail($sformatf("start %0.2f ns before rst_n rose, while rst_n was low, was taken", -distance_of[point]));
        end
      end else begin
        if (distance_of[point] > latest_dropped) latest_dropped = distance_of[point];
        if (distance_of[point] >= ALWAYS_TAKEN) begin
          fail($sformatf("start %0.2f ns after rst_n rose was dropped", distance_of[point]));
        end
      end
    end

    $display("%0d points: %0.1f to %0.1f ns in steps of %0.2f ns, and %0.1f to %0.1f ns in steps of %0.2f ns at %0d phases; %0d taken",
             POINTS, FIRST_DISTANCE, LAST_DISTANCE, STEP, FINE_FIRST, FINE_LAST, FINE_STEP, FINE_PHASES, taken_count);
    if (taken_count == 0 || taken_count == POINTS) begin
      fail("every point gave the same outcome");
    end else begin
      $display("earliest taken %0.2f ns (%0.2f clk cycles) after rst_n rose", earliest_taken, earliest_taken / PERIOD);
      $display("latest dropped %0.2f ns (%0.2f clk cycles) after rst_n rose", latest_dropped, latest_dropped / PERIOD);

      // outcome by 1 ns band across the window
      for (int band = $rtoi($floor(earliest_taken)); band <= $rtoi($floor(latest_dropped)); band++) begin
        int in_band;
        int taken_in_band;
        in_band = 0;
        taken_in_band = 0;
        for (int point = 0; point < POINTS; point++) begin
          if (distance_of[point] >= band && distance_of[point] < band + 1) begin
            in_band++;
            if (taken_of[point]) taken_in_band++;
          end
        end
        $display("  %0d to %0d ns: %0d of %0d taken", band, band + 1, taken_in_band, in_band);
      end

      // The outcome is compared with the third clk rising edge after the
      // rise of rst_n. This is printed, not checked.
      third_edge_agrees = 0;
      for (int point = 0; point < POINTS; point++) begin
        realtime third_edge;
        third_edge = PERIOD - wrap(phase_of[point] - distance_of[point], PERIOD) + 2 * PERIOD;
        if (taken_of[point] == (distance_of[point] > third_edge)) third_edge_agrees++;
      end
      $display("%0d of %0d points taken exactly when the Update-DR edge follows the third clk rising edge after rst_n rose",
               third_edge_agrees, POINTS);
    end

    run_to_end();

    for (int point = 0; point < TRST_POINTS; point++) begin
      trst_point(point);
    end
    $display("%0d TAP resets after JTAG starts, %0d during a start or run and %0d after bist_done",
             TRST_POINTS, TRST_AFTER_DONE, TRST_POINTS - TRST_AFTER_DONE);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
