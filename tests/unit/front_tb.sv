// Front end from the sample pads to the estimator, with the ring
`timescale 1ns / 1ps

module front_tb;

  import msd_pkg::*;

  localparam int MAX_LINES = 200_000;
  localparam real CORE_HALF = 8.333 / 2.0;

  // +ppm=N runs the sample clock N parts per million fast (or slow if negative)
  int  ppm = 0;
  real sample_half = 12.5;

  initial begin
    if ($value$plusargs("ppm=%d", ppm)) begin
      sample_half = 12.5 * (1.0 - real'(ppm) * 1.0e-6);
    end
  end

  // clocks and resets
  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_pad_n = 1'b0;
  logic rst_n;
  logic smp_rst_n;

  always #(CORE_HALF) clk = ~clk;
  always #(sample_half) smp_clk = ~smp_clk;

  msd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  msd_reset_sync u_sample_reset (
    .clk       (smp_clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (smp_rst_n)
  );

  // case files
  logic [11:0] lines [MAX_LINES];
  logic [31:0] control [8];
  string       case_dir;
  int          line_count;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "front_tb: no +case=DIR");
    end
    $readmemh({case_dir, "/control.hex"}, control);
    line_count = control[0];
    if (line_count <= 0 || line_count > MAX_LINES) begin
      $fatal(1, "front_tb: bad line count %0d", line_count);
    end
    $readmemh({case_dir, "/samples.hex"}, lines, 0, line_count - 1);
  end

  // the bus idles at zero after the last line
  function automatic logic [7:0] line_value(input int line);
    return line < line_count ? lines[line][7:0] : 8'd0;
  endfunction

  // sample bus, driven 3 ns after the rising edge
  // The bus keeps counting after the last line so that idle zeros have a
  // line number too.
  logic [7:0] smp_data = '0;
  logic       smp_frame = 1'b0;
  int         bus_cycle = -1;
  realtime    stream_start;
  logic       stream_done = 1'b0;

  // +slip_after=K puts one smp_frame on a beam 2 line K or more lines after
  // the case, at the start of a ring word, and keeps the new frame order.
  int slip_line = -1;
  int slip_after;

  initial begin
    if ($value$plusargs("slip_after=%d", slip_after)) begin
      slip_line = 16 * ((line_count + slip_after) / 16) + 2;
    end
  end

  initial begin
    repeat (20) @(posedge smp_clk);
    rst_pad_n = 1'b1;
    repeat (8) @(posedge smp_clk);
    for (int i = 0; ; i++) begin
      int phase;
      #3;
      phase = (slip_line >= 0 && i >= slip_line) ? 2 : 0;
      smp_data = line_value(i);
      smp_frame = i < line_count ? lines[i][8] : (i - phase) % 4 == 0;
      bus_cycle = i;
      if (i == 0) begin
        stream_start = $realtime + 22.0;
      end
      if (control[3] != 0 && i == control[3]) begin
        rst_pad_n = 1'b0;
      end
      if (control[3] != 0 && i == control[3] + control[4]) begin
        rst_pad_n = 1'b1;
      end
      if (i == line_count + 6000) begin
        stream_done = 1'b1;
      end
      @(posedge smp_clk);
    end
  end

  // Memory BIST holds the datapath in reset for a run's length.
  localparam int BIST_CYCLES = 5200;

  logic bist_hold = 1'b0;
  logic dp_rst_n;

  initial begin
    wait (bus_cycle >= 0);
    if (control[5] != 0) begin
      wait (bus_cycle == control[5]);
      // The hold reaches the datapath at the edge that loads a word into
      // the ring's write register, which must then drop it.
      do begin
        @(posedge clk);
      end while (!u_capture.word_done);
      #1;
      bist_hold = 1'b1;
      repeat (BIST_CYCLES) @(posedge clk);
      bist_hold = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_n <= 1'b0;
    end else begin
      dp_rst_n <= !bist_hold;
    end
  end

  // tick of the pad edge that takes a bus line
  function automatic int line_tick(input int line);
    return int'(real'(line) * 2.0 * sample_half / 100.0 - 0.5);
  endfunction

  // time base: 100 ns ticks from the sample edge that takes line 0
  logic [31:0] stamp;

  always @(posedge clk) begin
    if (bus_cycle < 0 || $realtime < stream_start) begin
      stamp <= '0;
    end else begin
      stamp <= {8'd0, 24'(int'(($realtime - stream_start) / 100.0 - 0.5))};
    end
  end

  // front end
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

  msd_capture u_capture (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_frame     (smp_frame),
    .clk           (clk),
    .rst_n         (rst_n),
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

  // +direct feeds the detector from the case itself, up to one sample a
  // cycle, so that samples of different beams come in consecutive cycles
  // as the detector must take them. The capture and the ring still run
  // from the pads, and the time stamps are then not checked.
  logic        direct = 1'b0;
  logic        direct_valid = 1'b0;
  logic [1:0]  direct_beam = '0;
  logic [7:0]  direct_value = '0;
  logic [15:0] direct_time = '0;
  logic        detector_valid;
  logic [1:0]  detector_beam;
  logic [7:0]  detector_value;
  logic [15:0] detector_time;

  assign detector_valid = direct ? direct_valid : sample_valid;
  assign detector_beam = direct ? direct_beam : sample_beam;
  assign detector_value = direct ? direct_value : sample_value;
  assign detector_time = direct ? direct_time : sample_time;

  initial begin
    direct = $test$plusargs("direct");
    wait (bus_cycle >= 0);
    if (direct) begin
      if (control[3] != 0 || control[5] != 0) begin
        $fatal(1, "front_tb: +direct takes a case without resets");
      end
      $display("DIRECT");
      wait (dp_rst_n);
      repeat (10) @(posedge clk);
      for (int i = 0; i < line_count; i++) begin
        int gap;
        gap = $urandom_range(9) < 6 ? 0 : $urandom_range(3, 1);
        repeat (gap) begin
          @(posedge clk);
          #1;
          direct_valid = 1'b0;
        end
        @(posedge clk);
        #1;
        direct_valid = 1'b1;
        direct_beam = 2'(i % 4);
        direct_time = 16'(i / 4);
        direct_value = line_value(i);
      end
      @(posedge clk);
      #1;
      direct_valid = 1'b0;
    end
  end

  logic        pair_valid;
  logic [1:0]  pair_beam;
  logic [15:0] pair_ta;
  logic [10:0] pair_d0;
  logic [11:0] pair_level_a_sum;
  logic [11:0] pair_level_b_sum;
  logic [3:0]  pair_level_b_count;
  logic [11:0] pair_level_ab_sum;
  logic [3:0]  pair_level_ab_count;
  logic [13:0] pair_score;
  logic [13:0] pair_score_next;
  logic [31:0] pair_stamp;
  logic        single_found;
  logic        watch_valid;
  logic [1:0]  watch_beam;
  logic [2:0]  watch_phase;
  logic        watch_last;
  logic [7:0]  watch_value;

  msd_detector u_detector (
    .clk                 (clk),
    .dp_rst_n            (dp_rst_n),
    .scan_en             (1'b0),
    .sample_valid        (detector_valid),
    .sample_beam         (detector_beam),
    .sample_value        (detector_value),
    .sample_time         (detector_time),
    .enable              (1'b1),
    .threshold           (8'd40),
    .stamp               (stamp),
    .pair_valid          (pair_valid),
    .pair_beam           (pair_beam),
    .pair_ta             (pair_ta),
    .pair_d0             (pair_d0),
    .pair_level_a_sum    (pair_level_a_sum),
    .pair_level_b_sum    (pair_level_b_sum),
    .pair_level_b_count  (pair_level_b_count),
    .pair_level_ab_sum   (pair_level_ab_sum),
    .pair_level_ab_count (pair_level_ab_count),
    .pair_score          (pair_score),
    .pair_score_next     (pair_score_next),
    .pair_stamp          (pair_stamp),
    .single_found        (single_found),
    .watch_valid         (watch_valid),
    .watch_beam          (watch_beam),
    .watch_phase         (watch_phase),
    .watch_last          (watch_last),
    .watch_value         (watch_value)
  );

  logic        est_valid;
  logic        est_wait;
  logic [1:0]  est_beam;
  logic [15:0] est_ta;
  logic [10:0] est_d_lo;
  logic [7:0]  est_la;
  logic [7:0]  est_lb;
  logic [7:0]  est_lab;
  logic [31:0] est_stamp;
  logic        level_valid;
  logic [1:0]  level_beam;
  logic        level_is_ab;
  logic [7:0]  level_value;

  msd_estimator u_estimator (
    .clk                 (clk),
    .dp_rst_n            (dp_rst_n),
    .scan_en             (1'b0),
    .pair_valid          (pair_valid),
    .pair_beam           (pair_beam),
    .pair_ta             (pair_ta),
    .pair_d0             (pair_d0),
    .pair_level_a_sum    (pair_level_a_sum),
    .pair_level_b_sum    (pair_level_b_sum),
    .pair_level_b_count  (pair_level_b_count),
    .pair_level_ab_sum   (pair_level_ab_sum),
    .pair_level_ab_count (pair_level_ab_count),
    .pair_score          (pair_score),
    .pair_score_next     (pair_score_next),
    .pair_stamp          (pair_stamp),
    .watch_valid         (watch_valid),
    .watch_beam          (watch_beam),
    .watch_phase         (watch_phase),
    .watch_last          (watch_last),
    .watch_value         (watch_value),
    .est_valid           (est_valid),
    .est_wait            (est_wait),
    .est_beam            (est_beam),
    .est_ta              (est_ta),
    .est_d_lo            (est_d_lo),
    .est_la              (est_la),
    .est_lb              (est_lb),
    .est_lab             (est_lab),
    .est_stamp           (est_stamp),
    .level_valid         (level_valid),
    .level_beam          (level_beam),
    .level_is_ab         (level_is_ab),
    .level_value         (level_value)
  );

  // ring with two reading lanes
  logic [2*LANES-1:0] rd_beam = '0;
  logic [LANES-1:0]   rd_even_req = '0;
  logic [9*LANES-1:0] rd_even_addr = '0;
  logic [LANES-1:0]   rd_odd_req = '0;
  logic [9*LANES-1:0] rd_odd_addr = '0;
  logic [8*32-1:0]    bank_rdata;
  logic [7:0]         bank_rvalid;
  logic [8*9-1:0]     bank_raddr;

  logic       bist_en = 1'b0;
  logic       bist_op = 1'b0;
  logic       bist_write = 1'b0;
  logic [8:0] bist_addr = '0;
  logic       bist_value = 1'b0;
  logic       bist_check = 1'b0;
  logic       bist_clear = 1'b0;
  logic [7:0] bist_fail;

  msd_ring u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_rst_n     (dp_rst_n),
    .ring_wr_en   (ring_wr_en),
    .ring_wr_bank (ring_wr_bank),
    .ring_wr_addr (ring_wr_addr),
    .ring_wr_data (ring_wr_data),
    .rd_beam      (rd_beam),
    .rd_even_req  (rd_even_req),
    .rd_even_addr (rd_even_addr),
    .rd_odd_req   (rd_odd_req),
    .rd_odd_addr  (rd_odd_addr),
    .bank_rdata   (bank_rdata),
    .bank_rvalid  (bank_rvalid),
    .bank_raddr   (bank_raddr),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // scoreboard
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // Bus line of every sample, carried beside the capture's FIFO
  int line_at_pad;
  int line_entries [8];
  int line_popped;
  int line_sampled;
  int line_base = 0;
  int expected_line = 0;
  int slips_seen = 0;
  int last_line = 0;

  always @(posedge smp_clk) begin
    line_at_pad <= bus_cycle;
    if (u_capture.push && !u_capture.u_fifo.full) begin
      line_entries[u_capture.u_fifo.wr_binary[2:0]] <= line_at_pad;
    end
  end

  always @(posedge clk) begin
    if (!u_capture.u_fifo.empty) begin
      line_popped <= line_entries[u_capture.u_fifo.rd_binary[2:0]];
    end
    line_sampled <= line_popped;
  end

  // samples to the detector, in line order from the first one kept
  always @(posedge clk) begin
    if (sample_valid) begin
      int line;
      if (sample_time == 16'd0 && sample_beam == 2'd0) begin
        line_base = line_sampled;
        expected_line = line_sampled;
      end
      if (line_sampled == slip_line) begin
        checks++;
        if (sample_beam != 2'd0) begin
          fail($sformatf("the sample with the slipped frame has beam %0d", sample_beam));
        end
        line_base = line_sampled - 4 * int'(sample_time);
        expected_line = line_sampled;
        slips_seen++;
      end
      line = line_base + 4 * int'(sample_time) + int'(sample_beam);
      checks++;
      if (line != expected_line || line != line_sampled) begin
        fail($sformatf("sample of line %0d at time %0d beam %0d, expected line %0d",
                       line_sampled, sample_time, sample_beam, expected_line));
      end else if (sample_value != line_value(line)) begin
        fail($sformatf("sample value %0h at line %0d", sample_value, line));
      end
      expected_line = line + 1;
      last_line = line;
    end
  end

  // ring words against the sample file, and ring_time
  logic [31:0] shadow [8][512];
  logic        written [8][512];
  int          words_written [4];
  int          expected_ring_time = 0;
  int          write_count = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      for (int a = 0; a < 512; a++) begin
        written[k][a] = 1'b0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      words_written[b] = 0;
    end
  end

  always @(posedge clk) begin
    if (!dp_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        words_written[b] = 0;
      end
      expected_ring_time = 0;
    end
    checks++;
    if (int'(ring_time) != expected_ring_time % 65536) begin
      fail($sformatf("ring_time %0d, expected %0d", ring_time, expected_ring_time));
    end
    if (ring_wr_en) begin
      int beam;
      int word;
      logic [31:0] expected;
      beam = int'(ring_wr_bank[2:1]);
      word = words_written[beam];
      for (int k = 0; k < 4; k++) begin
        expected[8*k +: 8] = line_value(line_base + 4 * (4 * word + k) + beam);
      end
      checks++;
      if (ring_wr_bank != 3'(2 * beam + word % 2) || ring_wr_addr != 9'((word / 2) % 512)) begin
        fail($sformatf("ring write of beam %0d word %0d at bank %0d address %0d", beam, word,
                       ring_wr_bank, ring_wr_addr));
      end else if (ring_wr_data != expected) begin
        fail($sformatf("ring word %0h of beam %0d word %0d, expected %0h", ring_wr_data, beam,
                       word, expected));
      end
      words_written[beam] = word + 1;
      write_count++;
      if (beam == 3) begin
        expected_ring_time = 4 * (word + 1);
      end
    end
  end

  // The ring's write register hands each write to its bank one cycle after
  // the capture, and the datapath reset drops a write still held there.
  logic        bank_write_en = 1'b0;
  logic [2:0]  bank_write_bank = '0;
  logic [8:0]  bank_write_addr = '0;
  logic [31:0] bank_write_data = '0;

  always @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bank_write_en <= 1'b0;
    end else begin
      bank_write_en <= ring_wr_en;
      bank_write_bank <= ring_wr_bank;
      bank_write_addr <= ring_wr_addr;
      bank_write_data <= ring_wr_data;
    end
  end

  always @(posedge clk) begin
    if (bank_write_en) begin
      shadow[bank_write_bank][bank_write_addr] <= bank_write_data;
      written[bank_write_bank][bank_write_addr] <= 1'b1;
    end
  end

  // No bank may be written while the datapath is held, so the banks are
  // idle in the cycle before a BIST enable rises.
  for (genvar k = 0; k < 8; k++) begin : g_held
    always @(posedge clk) begin
      if (rst_n && !dp_rst_n && u_ring.g_bank[k].u_bank.u_macro.A_WEN) begin
        fail($sformatf("bank %0d written while the datapath is held", k));
      end
    end
  end

  // lane reads: random requests on two beams, refused on a write to the bank
  // An accepted read is expected back exactly two cycles later. Reads of the
  // word that the capture is writing, in the same cycle or the next, are
  // counted. They return the old word and are then refused, and no lane
  // asks for a word that young.
  logic [31:0] expect_data [8][2];
  logic [8:0]  expect_addr [8][2];
  logic        expect_valid [8][2];
  int          cycle = 0;
  int          reads_accepted = 0;
  int          reads_refused = 0;
  int          reads_returned = 0;
  int          reads_same_cycle = 0;
  int          reads_next_cycle = 0;
  logic        reads_on = 1'b0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      expect_valid[k][0] = 1'b0;
      expect_valid[k][1] = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        expect_valid[k][0] = 1'b0;
        expect_valid[k][1] = 1'b0;
      end
      checks++;
      if (bank_rvalid[k] != expect_valid[k][1]) begin
        fail($sformatf("bank %0d rvalid %0b, expected %0b", k, bank_rvalid[k],
                       expect_valid[k][1]));
      end else if (bank_rvalid[k]) begin
        reads_returned++;
        if (bank_rdata[32*k +: 32] != expect_data[k][1] || bank_raddr[9*k +: 9] != expect_addr[k][1]) begin
          fail($sformatf("bank %0d read %0h at %0d, expected %0h at %0d", k,
                         bank_rdata[32*k +: 32], bank_raddr[9*k +: 9], expect_data[k][1],
                         expect_addr[k][1]));
        end
      end
      expect_valid[k][1] = expect_valid[k][0];
      expect_data[k][1] = expect_data[k][0];
      expect_addr[k][1] = expect_addr[k][0];
      expect_valid[k][0] = 1'b0;
    end
    if (reads_on && rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int side = 0; side < 2; side++) begin
          logic request;
          logic [8:0] address;
          int bank;
          request = side == 0 ? rd_even_req[l] : rd_odd_req[l];
          address = side == 0 ? rd_even_addr[9*l +: 9] : rd_odd_addr[9*l +: 9];
          bank = 2 * int'(rd_beam[2*l +: 2]) + side;
          if (request && ring_wr_en && int'(ring_wr_bank) == bank && ring_wr_addr == address) begin
            reads_same_cycle++;
          end
          if (request && bank_write_en && int'(bank_write_bank) == bank && bank_write_addr == address) begin
            reads_next_cycle++;
          end
          if (request) begin
            if (bank_write_en && int'(bank_write_bank) == bank) begin
              reads_refused++;
            end else begin
              expect_valid[bank][0] = 1'b1;
              expect_data[bank][0] = shadow[bank][address];
              expect_addr[bank][0] = address;
              reads_accepted++;
            end
          end
        end
      end
    end
  end

  // Each lane reads written words of its beam. Half of the requests aim at
  // the bank the capture writes next, so some meet the write.
  initial begin
    wait (write_count > 64);
    reads_on = 1'b1;
    while (!stream_done) begin
      @(posedge clk);
      #1;
      for (int l = 0; l < LANES; l++) begin
        int beam;
        beam = ((cycle / 2000) + 2 * l) % 4;
        rd_beam[2*l +: 2] = 2'(beam);
        for (int side = 0; side < 2; side++) begin
          int bank;
          int address;
          logic request;
          bank = 2 * beam + side;
          if ($urandom_range(1) == 1) begin
            address = (words_written[beam] / 2) % 512;
          end else begin
            address = $urandom_range(511);
          end
          request = $urandom_range(3) != 0 && written[bank][address];
          if (side == 0) begin
            rd_even_req[l] = request;
            rd_even_addr[9*l +: 9] = 9'(address);
          end else begin
            rd_odd_req[l] = request;
            rd_odd_addr[9*l +: 9] = 9'(address);
          end
        end
      end
    end
    rd_even_req = '0;
    rd_odd_req = '0;
  end

  // sample time of the case for a detector time
  function automatic int case_time(input logic [15:0] time_value);
    return int'(time_value) + (direct ? 0 : line_base / 4);
  endfunction

  // detector and estimator results
  int pairs_seen = 0;
  int singles_seen = 0;
  int watched = 0;
  int levels_seen = 0;

  // Each watched sample of B is the one offered on sample_* three cycles
  // before, and each level comes five cycles after a watched sample of
  // its beam. Both are logged with that sample's time.
  logic        offered_valid [3];
  logic [1:0]  offered_beam [3];
  logic [7:0]  offered_value [3];
  logic [15:0] offered_time [3];
  logic        watched_valid [5];
  logic [1:0]  watched_beam [5];
  logic [15:0] watched_time [5];

  initial begin
    for (int i = 0; i < 3; i++) begin
      offered_valid[i] = 1'b0;
    end
    for (int i = 0; i < 5; i++) begin
      watched_valid[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pair_valid) begin
      $display("PAIR %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", pair_beam, case_time(pair_ta),
               pair_d0, pair_level_a_sum, pair_level_b_sum, pair_level_b_count, pair_level_ab_sum,
               pair_level_ab_count, signed'(pair_score), signed'(pair_score_next));
      pairs_seen++;
    end
    if (single_found) begin
      singles_seen++;
    end
    if (est_valid) begin
      $display("EST %0d %0d %0d %0d %0d %0d %0d %0d %0d", est_beam, case_time(est_ta),
               est_d_lo, est_la, est_lb, est_lab, est_stamp[23:0],
               line_tick(line_base + 4 * int'(est_ta) + int'(est_beam)), est_wait);
    end

    checks++;
    if (watch_valid && !(offered_valid[2] && offered_beam[2] == watch_beam && offered_value[2] == watch_value)) begin
      fail($sformatf("watched sample beam %0d value %0d is not the sample offered three cycles before",
                     watch_beam, watch_value));
    end else if (watch_valid) begin
      $display("WATCH %0d %0d %0d %0d %0d", watch_beam, case_time(offered_time[2]), watch_phase,
               watch_last, watch_value);
      watched++;
    end
    checks++;
    if (level_valid && !(watched_valid[4] && watched_beam[4] == level_beam)) begin
      fail($sformatf("level of beam %0d not five cycles after a watched sample of its beam", level_beam));
    end else if (level_valid) begin
      $display("LEVEL %0d %0d %0d %0d", level_beam, case_time(watched_time[4]), level_is_ab,
               level_value);
      levels_seen++;
    end

    for (int i = 4; i > 0; i--) begin
      watched_valid[i] = watched_valid[i - 1];
      watched_beam[i] = watched_beam[i - 1];
      watched_time[i] = watched_time[i - 1];
    end
    watched_valid[0] = watch_valid;
    watched_beam[0] = watch_beam;
    watched_time[0] = offered_time[2];
    for (int i = 2; i > 0; i--) begin
      offered_valid[i] = offered_valid[i-1];
      offered_beam[i] = offered_beam[i-1];
      offered_value[i] = offered_value[i-1];
      offered_time[i] = offered_time[i-1];
    end
    offered_valid[0] = detector_valid;
    offered_beam[0] = detector_beam;
    offered_value[0] = detector_value;
    offered_time[0] = detector_time;
  end

  // BIST on the banks: a clean pass, then a wrong background
  task automatic bist_operation(input logic write, input logic [8:0] address, input logic value,
                                input logic check);
    @(posedge clk);
    #1;
    bist_op = 1'b1;
    bist_write = write;
    bist_addr = address;
    bist_value = value;
    bist_check = check;
    @(posedge clk);
    #1;
    bist_op = 1'b0;
    bist_check = 1'b0;
  endtask

  task automatic bist_run();
    @(posedge clk);
    #1;
    bist_clear = 1'b1;
    @(posedge clk);
    #1;
    bist_clear = 1'b0;
    bist_en = 1'b1;
    repeat (2) @(posedge clk);
    for (int a = 0; a < 512; a++) begin
      bist_operation(1'b1, 9'(a), 1'b1, 1'b0);
    end
    for (int a = 0; a < 512; a++) begin
      bist_operation(1'b0, 9'(a), 1'b1, 1'b1);
    end
    repeat (4) @(posedge clk);
    checks++;
    if (bist_fail != 8'h00) begin
      fail($sformatf("BIST fail %b on a clean pass", bist_fail));
    end
    bist_operation(1'b0, 9'd7, 1'b0, 1'b1);
    repeat (4) @(posedge clk);
    checks++;
    if (bist_fail != 8'hff) begin
      fail($sformatf("BIST fail %b after a wrong background", bist_fail));
    end
    #1;
    bist_clear = 1'b1;
    @(posedge clk);
    #1;
    bist_clear = 1'b0;
    bist_en = 1'b0;
    repeat (2) @(posedge clk);
    checks++;
    if (bist_fail != 8'h00) begin
      fail($sformatf("BIST fail %b after bist_clear", bist_fail));
    end
  endtask

  initial begin
    wait (stream_done);
    repeat (10) @(posedge clk);
    bist_run();
    checks++;
    if (fifo_overflow) begin
      fail("FIFO overflow at the nominal rate");
    end
    if (last_line < line_count) begin
      fail($sformatf("the last sample kept was line %0d of %0d", last_line, line_count));
    end
    if (slip_line >= 0 && slips_seen != 1) begin
      fail($sformatf("the slipped frame at line %0d was seen %0d times", slip_line, slips_seen));
    end
    if (reads_refused == 0 || reads_accepted == 0) begin
      fail($sformatf("ring reads %0d accepted, %0d refused", reads_accepted, reads_refused));
    end
    if (reads_same_cycle == 0 || reads_next_cycle == 0) begin
      fail($sformatf("reads of the word being written: %0d with the capture write, %0d a cycle later",
                     reads_same_cycle, reads_next_cycle));
    end
    $display("SUMMARY samples %0d words %0d reads %0d returned %0d refused %0d young %0d %0d watched %0d levels %0d pairs %0d singles %0d",
             last_line, write_count, reads_accepted, reads_returned, reads_refused,
             reads_same_cycle, reads_next_cycle, watched, levels_seen, pairs_seen, singles_seen);
    $display("front_tb: %0d checks, %0d errors", checks, errors);
    $finish;
  end

endmodule
