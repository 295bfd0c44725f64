`timescale 1ns/1ps
// Chip testbench of nkongsamba, driven and observed at the pads only
module nkongsamba_tb;
  import msd_tb_pkg::*;

  // pads
  logic clk;
  logic rst_n;
  logic smp_clk;
  logic [7:0] smp_data;
  logic smp_frame;
  wire [7:0] rpl_data;
  wire rpl_valid;
  wire rpl_clk;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic pps;
  logic downlink_ready;
  logic jtag_tck;
  logic jtag_tms;
  logic jtag_tdi;
  wire jtag_tdo;
  logic jtag_trst_n;
  logic test_mode;
  logic scan_en;
  wire bist_done;

  nkongsamba dut (
    .smp_data       (smp_data),
    .smp_frame      (smp_frame),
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
    .pps            (pps),
    .downlink_ready (downlink_ready),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .bist_done      (bist_done)
  );

  // Weak keepers on the two tri-state pads. Toggling the keeper and
  // reading the pad back tells a floating pad from a driven one, because
  // a two-state simulator has no Z value to compare against.
  logic miso_probe = 1'b0;
  logic tdo_probe = 1'b0;
  assign (weak0, weak1) spi_miso = miso_probe;
  assign (weak0, weak1) jtag_tdo = tdo_probe;

  task automatic probe_miso(output pin_e state);
    logic low_read;
    logic high_read;
    miso_probe = 1'b0;
    #0.001;
    low_read = spi_miso;
    miso_probe = 1'b1;
    #0.001;
    high_read = spi_miso;
    miso_probe = 1'b0;
    if (low_read !== high_read) state = PIN_FLOAT;
    else if (high_read === 1'b1) state = PIN_HIGH;
    else state = PIN_LOW;
  endtask

  task automatic probe_tdo(output pin_e state);
    logic low_read;
    logic high_read;
    tdo_probe = 1'b0;
    #0.001;
    low_read = jtag_tdo;
    tdo_probe = 1'b1;
    #0.001;
    high_read = jtag_tdo;
    tdo_probe = 1'b0;
    if (low_read !== high_read) state = PIN_FLOAT;
    else if (high_read === 1'b1) state = PIN_HIGH;
    else state = PIN_LOW;
  endtask

  // run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real clk_period = 8.333;
  real smp_period = 24.999;
  real tck_period = 100.0;
  int lanes = 2;

  // failures and the end of a run
  int failures = 0;
  realtime watchdog_deadline = 1.0e6;

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    end
    $finish(0);
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 25) begin
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("bench %0.3f ns: %s", $realtime, message);
  endtask

  initial begin : watchdog
    forever begin
      #(10000.0);
      if ($realtime > watchdog_deadline) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // repeatable random numbers for the seeded runs
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Clocks. Each edge is placed from the start of the clock, so the
  // rounding to 1 ps never accumulates and the ppm offsets stay exact.
  // A parked clock holds its park level until it is released again.
  bit clk_run = 1'b1;
  bit smp_run = 1'b1;
  logic clk_park = 1'b0;
  logic smp_park = 1'b0;

  initial begin : core_clock
    realtime origin;
    longint edges;
    clk = 1'b0;
    #0.001;
    forever begin
      if (clk_run) begin
        origin = $realtime;
        edges = 0;
        while (clk_run || clk !== 1'b0) begin
          edges++;
          #(origin + edges * clk_period / 2.0 - $realtime);
          clk = ~clk;
        end
      end else begin
        clk = clk_park;
        @(clk_run or clk_park);
      end
    end
  end

  initial begin : sample_clock
    realtime origin;
    longint edges;
    smp_clk = 1'b0;
    #0.001;
    forever begin
      if (smp_run) begin
        origin = $realtime;
        edges = 0;
        while (smp_run || smp_clk !== 1'b0) begin
          edges++;
          #(origin + edges * smp_period / 2.0 - $realtime);
          smp_clk = ~smp_clk;
        end
      end else begin
        smp_clk = smp_park;
        @(smp_run or smp_park);
      end
    end
  end

  initial begin : test_clock
    realtime origin;
    longint edges;
    jtag_tck = 1'b0;
    origin = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(origin + edges * tck_period / 2.0 - $realtime);
      jtag_tck = ~jtag_tck;
    end
  end

  // case files
  logic [15:0] samples_mem [MAX_LINES + 1];
  logic [31:0] pair_mem [MAX_PAIRS * PAIR_WORDS + 1];
  logic [15:0] record_mem [MAX_PAIRS * 2 * RECORD_BYTES + 1];
  logic [31:0] control_mem [9];
  realtime line_time [MAX_LINES];

  int n_lines = 0;
  int n_pairs = 0;
  int n_records = 0;
  int reset_line = 0;
  int reset_lines = 0;
  int bist_line = 0;

  // per pair: the case's fields and what the bus has shown
  localparam int PAIR_WAITING = 0;
  localparam int PAIR_A_SEEN = 1;
  localparam int PAIR_DONE = 2;
  localparam int PAIR_CUT = 3;
  localparam int NEED_NONE = 0;
  localparam int NEED_REQUIRED = 1;
  localparam int NEED_OPTIONAL = 2;

  int pair_beam [MAX_PAIRS];
  int pair_a_line [MAX_PAIRS];
  int pair_b_end_line [MAX_PAIRS];
  int pair_offset [MAX_PAIRS];
  int pair_flag [MAX_PAIRS];
  int pair_a_record [MAX_PAIRS];
  int pair_need [MAX_PAIRS];
  int pair_state [MAX_PAIRS];
  longint pair_a_stamp [MAX_PAIRS];
  realtime pair_first_byte [MAX_PAIRS];
  realtime pair_last_byte [MAX_PAIRS];

  function automatic longint record_tick(int record, int first_byte);
    return {record_mem[record * RECORD_BYTES + first_byte][7:0],
            record_mem[record * RECORD_BYTES + first_byte + 1][7:0],
            record_mem[record * RECORD_BYTES + first_byte + 2][7:0]};
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 9; i++) begin
      control_mem[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "control.hex"}, control_mem);
    if (control_mem[7] === 32'hFFFF_FFFF || control_mem[8] !== 32'hFFFF_FFFF) begin
      fail({"case ", name, ": control.hex is missing or not eight words"});
      finish_run();
    end
    n_lines = control_mem[0];
    n_pairs = control_mem[1];
    n_records = control_mem[2];
    reset_line = control_mem[3];
    reset_lines = control_mem[4];
    bist_line = control_mem[5];
    if (n_lines <= 0 || n_lines > MAX_LINES || n_pairs > MAX_PAIRS || n_records != 2 * n_pairs) begin
      fail($sformatf("case %s: control.hex gives %0d lines, %0d pairs, %0d records",
                     name, n_lines, n_pairs, n_records));
      finish_run();
    end

    // sentinels catch a short or long file
    samples_mem[n_lines - 1] = 16'hFFFF;
    samples_mem[n_lines] = 16'hFFFF;
    $readmemh({folder, "samples.hex"}, samples_mem);
    if (samples_mem[n_lines - 1] === 16'hFFFF || samples_mem[n_lines] !== 16'hFFFF) begin
      fail({"case ", name, ": samples.hex does not hold the stated number of lines"});
      finish_run();
    end
    if (samples_mem[0][8] !== 1'b1) begin
      fail({"case ", name, ": samples.hex does not start with smp_frame"});
    end

    if (n_pairs > 0) begin
      pair_mem[n_pairs * PAIR_WORDS - 1] = 32'hFFFF_FFFF;
      pair_mem[n_pairs * PAIR_WORDS] = 32'hFFFF_FFFF;
      record_mem[n_records * RECORD_BYTES - 1] = 16'hFFFF;
      record_mem[n_records * RECORD_BYTES] = 16'hFFFF;
      $readmemh({folder, "pairs.hex"}, pair_mem);
      $readmemh({folder, "records.hex"}, record_mem);
      if (pair_mem[n_pairs * PAIR_WORDS - 1] === 32'hFFFF_FFFF || pair_mem[n_pairs * PAIR_WORDS] !== 32'hFFFF_FFFF) begin
        fail({"case ", name, ": pairs.hex does not hold the stated number of pairs"});
        finish_run();
      end
      if (record_mem[n_records * RECORD_BYTES - 1] === 16'hFFFF || record_mem[n_records * RECORD_BYTES] !== 16'hFFFF) begin
        fail({"case ", name, ": records.hex does not hold the stated number of records"});
        finish_run();
      end
    end

    // pair table, with the case's own consistency
    for (int p = 0; p < n_pairs; p++) begin
      int a_record;
      pair_beam[p] = pair_mem[p * PAIR_WORDS];
      pair_a_line[p] = pair_mem[p * PAIR_WORDS + 1];
      pair_b_end_line[p] = pair_mem[p * PAIR_WORDS + 2];
      pair_offset[p] = pair_mem[p * PAIR_WORDS + 3];
      pair_flag[p] = pair_mem[p * PAIR_WORDS + 4];
      pair_a_record[p] = pair_mem[p * PAIR_WORDS + 5];
      pair_need[p] = NEED_NONE;
      pair_state[p] = PAIR_WAITING;
      pair_a_stamp[p] = 0;
      pair_first_byte[p] = 0;
      pair_last_byte[p] = 0;
      a_record = pair_a_record[p];
      if (a_record < 0 || a_record + 1 >= n_records) begin
        fail($sformatf("case %s: pair %0d names record %0d", name, p, a_record));
        finish_run();
      end
      if (pair_a_line[p] % 4 != pair_beam[p] || pair_b_end_line[p] % 4 != pair_beam[p]
          || pair_b_end_line[p] >= n_lines) begin
        fail($sformatf("case %s: pair %0d lines %0d and %0d do not fit beam %0d",
                       name, p, pair_a_line[p], pair_b_end_line[p], pair_beam[p]));
      end
      if (record_mem[a_record * RECORD_BYTES][7] !== 1'b0 || record_mem[(a_record + 1) * RECORD_BYTES][7] !== 1'b1
          || record_mem[a_record * RECORD_BYTES][3:2] != pair_beam[p][1:0]) begin
        fail($sformatf("case %s: records %0d and %0d are not A and B of beam %0d",
                       name, a_record, a_record + 1, pair_beam[p]));
      end
      if (record_tick(a_record, 16) != pair_a_line[p] / 4
          || record_tick(a_record + 1, 16) - record_tick(a_record, 16) != pair_offset[p]) begin
        fail($sformatf("case %s: pair %0d stamps do not match its lines and offset", name, p));
      end
    end
    note($sformatf("case %s: %0d lines, %0d pairs, reset at line %0d for %0d lines, BIST at line %0d",
                   name, n_lines, n_pairs, reset_line, reset_lines, bist_line));
  endtask

  // Lines to play for a run that needs only the start of a case. The
  // end is moved on past any pair in flight, because a B preamble
  // without the rest of B would give records that the case does not hold.
  int play_lines = 0;

  function automatic int clean_stop(int wanted);
    int stop;
    bit moved;
    stop = (wanted > n_lines) ? n_lines : wanted;
    moved = 1'b1;
    while (moved) begin
      moved = 1'b0;
      for (int p = 0; p < n_pairs; p++) begin
        if (pair_a_line[p] < stop && pair_b_end_line[p] >= stop) begin
          stop = pair_b_end_line[p] + 1;
          moved = 1'b1;
        end
      end
    end
    stop = (stop + 3) / 4 * 4;
    return (stop > n_lines) ? n_lines : stop;
  endfunction

  task automatic forget_pairs();
    for (int p = 0; p < n_pairs; p++) begin
      pair_need[p] = NEED_NONE;
      pair_state[p] = PAIR_WAITING;
    end
  endtask

  // pairs to expect from the lines that are played
  task automatic expect_pairs(input int first_line, input int stop_line);
    for (int p = 0; p < n_pairs; p++) begin
      if (pair_a_line[p] >= first_line && pair_b_end_line[p] < stop_line) begin
        pair_need[p] = (pair_flag[p] != 0) ? NEED_OPTIONAL : NEED_REQUIRED;
      end
    end
  endtask

  // Synthetic preambles, for the register tests and the queue-full
  // phase. Each entry puts a preamble of the given level in one beam and
  // leaves the rest zero.
  localparam int SYNTH_MAX = 128;
  int synth_count = 0;
  int synth_beam [SYNTH_MAX];
  int synth_start [SYNTH_MAX];
  int synth_level [SYNTH_MAX];

  task automatic add_preamble(input int beam, input int start, input int level);
    synth_beam[synth_count] = beam;
    synth_start[synth_count] = start;
    synth_level[synth_count] = level;
    synth_count++;
  endtask

  function automatic logic [15:0] synth_word(int line);
    int beam;
    int sample_time;
    int level;
    int r;
    beam = line % 4;
    sample_time = line / 4;
    level = 0;
    for (int k = 0; k < synth_count; k++) begin
      r = sample_time - synth_start[k];
      if (synth_beam[k] == beam && r >= 0 && r < 50) begin
        if (r < 5 || (r >= 10 && r < 15) || (r >= 35 && r < 40) || r >= 45) begin
          level += synth_level[k];
        end
      end
    end
    if (level > 255) level = 255;
    return {7'b0, beam == 0, level[7:0]};
  endfunction

  // Sample bus. One process owns smp_data and smp_frame, and between
  // plays it sends zeros with smp_frame on beam 0. Data changes 6 ns
  // after the rising edge, inside the bus's 2 ns to 11 ns window. In the
  // test-mode phase the bus follows clk instead and changes 3 ns after
  // its rising edge.
  int play_next = 0;
  int play_stop = 0;
  bit play_synth = 1'b0;
  bit play_at_once = 1'b0;
  bit bus_hold = 1'b0;
  bit bus_on_clk = 1'b0;
  int frame_line = -1;
  int only_beam = -1;
  int driven_line = -1;
  int bus_slot = 0;
  wire bus_clock = bus_on_clk ? clk : smp_clk;

  // The capture's sample count, as the bench expects it: 0 at the first
  // smp_frame taken at or after the third smp_clk edge of a release, and
  // one more at every later smp_frame.
  int smp_edges = 0;
  int frame_edge = 0;
  bit count_started = 1'b0;
  int sample_count = 0;
  int line_count [MAX_LINES];

  // Both edges are listed, because Verilator ran the body of a plain
  // @(rst_n) list only once.
  always @(posedge rst_n or negedge rst_n) begin
    smp_edges = 0;
    count_started = 1'b0;
  end

  initial begin : sample_bus
    logic [15:0] word;
    smp_data = 8'h00;
    smp_frame = 1'b0;
    forever begin
      @(posedge bus_clock);
      if (bus_on_clk) begin
        #3.0;
      end else begin
        if (driven_line >= 0) line_time[driven_line] = $realtime;
        if (rst_n === 1'b1) smp_edges++;
        #6.0;
      end
      driven_line = -1;
      if (bus_hold) begin
        // pads belong to the boundary-scan test
      end else if (play_next < play_stop && (play_at_once || bus_slot == 0 || play_next % 4 != 0)) begin
        word = play_synth ? synth_word(play_next) : samples_mem[play_next];
        if (frame_line >= 0 && play_next != frame_line) word[8] = 1'b0;
        if (only_beam >= 0 && play_next % 4 != only_beam) word[7:0] = 8'h00;
        smp_frame = word[8];
        smp_data = word[7:0];
        driven_line = play_next;
        play_next++;
        play_at_once = 1'b0;
        bus_slot = play_next % 4;
      end else begin
        smp_frame = (bus_slot == 0);
        smp_data = 8'h00;
        bus_slot = (bus_slot + 1) % 4;
      end
      if (smp_frame && count_started) begin
        sample_count++;
      end else if (smp_frame && rst_n === 1'b1 && smp_edges >= 2) begin
        count_started = 1'b1;
        frame_edge = smp_edges + 1;
        sample_count = 0;
      end
      if (driven_line >= 0) line_count[driven_line] = count_started ? sample_count : -1;
    end
  end

  task automatic start_play(input int first, input int stop, input bit at_once);
    play_synth = 1'b0;
    play_at_once = at_once;
    play_stop = stop;
    play_next = first;
  endtask

  task automatic play_synthetic(input int sample_times);
    play_synth = 1'b1;
    play_at_once = 1'b0;
    play_stop = sample_times * 4;
    play_next = 0;
    wait (play_next >= play_stop);
    @(posedge smp_clk);
  endtask

  task automatic wait_line(input int line);
    wait (play_next > line);
  endtask

  task automatic wait_play_done();
    wait (play_next >= play_stop);
    @(posedge smp_clk);
    @(posedge smp_clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Time base. Each rst_n release starts second 0, and each PPS edge
  // outside reset starts the next second.
  realtime epoch_time [$];
  int epoch_second [$];

  always @(posedge pps) begin
    if (rst_n === 1'b1 && epoch_second.size() > 0) begin
      epoch_time.push_back($realtime);
      epoch_second.push_back(epoch_second[epoch_second.size() - 1] + 1);
    end
  end

  task automatic pulse_pps();
    pps = 1'b1;
    #200.0;
    pps = 1'b0;
    #100.0;
  endtask

  // expected stamp of a sample captured at time t, in ticks since second 0
  function automatic longint stamp_at(realtime t);
    int k;
    k = -1;
    for (int i = 0; i < epoch_time.size(); i++) begin
      if (epoch_time[i] <= t) k = i;
    end
    if (k < 0) return -1;
    return longint'(epoch_second[k]) * TICKS_PER_SECOND
           + longint'($floor((t - epoch_time[k]) / (TICK_CYCLES * clk_period)));
  endfunction

  // A is stamped in the cycle that opens it, 51 ticks after its first
  // sample, less 51 ticks. A PPS edge inside those 51 ticks thus gives a
  // borrow from the new second.
  function automatic longint stamp_opened(realtime t);
    longint opened;
    opened = stamp_at(t + 51.0 * TICK_CYCLES * clk_period);
    return (opened < 0) ? -1 : opened - 51;
  endfunction

  function automatic longint record_stamp(logic [7:0] bytes [RECORD_BYTES], longint near);
    longint second;
    longint near_second;
    longint tick;
    near_second = near / TICKS_PER_SECOND;
    second = near_second - (((near_second - longint'(bytes[15])) % 256) + 256) % 256;
    if (near_second - second > 128) second += 256;
    tick = {bytes[16], bytes[17], bytes[18]};
    return second * TICKS_PER_SECOND + tick;
  endfunction

  // reply bus: record assembly and checks
  bit monitor_reply = 1'b0;
  bit check_content = 1'b1;
  bit bist_window = 1'b0;
  realtime hold_end_time = -1.0e6;
  realtime downlink_fall_time = 0;
  int waiting_b = -1;
  logic [7:0] rx_bytes [RECORD_BYTES];
  int rx_count = 0;
  realtime rx_first_time = 0;
  int records_started = 0;
  int records_complete = 0;
  int records_cut = 0;
  int records_crc_ok = 0;
  longint worst_stamp_error = 0;

  function automatic string record_text(logic [7:0] bytes [RECORD_BYTES]);
    string text;
    text = "";
    for (int i = 0; i < RECORD_BYTES; i++) text = {text, $sformatf("%02x", bytes[i])};
    return text;
  endfunction

  function automatic string expected_text(int record);
    string text;
    text = "";
    for (int i = 0; i < RECORD_BYTES; i++) text = {text, $sformatf("%02x", record_mem[record * RECORD_BYTES + i][7:0])};
    return text;
  endfunction

  function automatic bit cut_allowed();
    return rst_n !== 1'b1 || bist_window || ($realtime - hold_end_time) < 20.0 * clk_period;
  endfunction

  task automatic compare_record(input int p, input int record, input logic [7:0] bytes [RECORD_BYTES]);
    for (int i = 0; i < RECORD_BYTES; i++) begin
      if ((i < 15 || i > 18) && bytes[i] !== record_mem[record * RECORD_BYTES + i][7:0]) begin
        fail($sformatf("pair %0d record %0d byte %0d is %02x, expected %02x\n  seen     %s\n  expected %s",
                       p, record, i, bytes[i], record_mem[record * RECORD_BYTES + i][7:0],
                       record_text(bytes), expected_text(record)));
        return;
      end
    end
  endtask

  task automatic take_a_record(input logic [7:0] bytes [RECORD_BYTES]);
    int beam;
    int found;
    longint expected;
    longint seen;
    longint best_distance;
    beam = bytes[0][3:2];
    found = -1;
    best_distance = 0;
    seen = 0;
    for (int p = 0; p < n_pairs; p++) begin
      if (pair_need[p] != NEED_NONE && pair_state[p] == PAIR_WAITING && pair_beam[p] == beam
          && line_time[pair_a_line[p]] > 0) begin
        longint distance;
        expected = stamp_opened(line_time[pair_a_line[p]]);
        distance = record_stamp(bytes, expected) - expected;
        if (distance < 0) distance = -distance;
        if (distance <= STAMP_TOLERANCE && (found < 0 || distance < best_distance)) begin
          found = p;
          best_distance = distance;
          seen = record_stamp(bytes, expected);
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected A record of beam %0d, stamp %02x:%06x: %s",
                     beam, bytes[15], {bytes[16], bytes[17], bytes[18]}, record_text(bytes)));
      return;
    end
    compare_record(found, pair_a_record[found], bytes);
    if (best_distance > worst_stamp_error) worst_stamp_error = best_distance;
    pair_a_stamp[found] = seen;
    pair_first_byte[found] = rx_first_time;
    pair_state[found] = PAIR_A_SEEN;
    waiting_b = found;
  endtask

  task automatic take_b_record(input logic [7:0] bytes [RECORD_BYTES]);
    int p;
    longint expected;
    longint seen;
    p = waiting_b;
    waiting_b = -1;
    compare_record(p, pair_a_record[p] + 1, bytes);
    expected = pair_a_stamp[p] + pair_offset[p];
    seen = record_stamp(bytes, expected);
    if (seen != expected) begin
      fail($sformatf("pair %0d B stamp is %0d ticks off A's stamp plus offset %0d",
                     p, seen - expected, pair_offset[p]));
    end
    pair_last_byte[p] = $realtime;
    pair_state[p] = PAIR_DONE;
  endtask

  // Synthetic pairs of the queue-full phase. Their replies carry no data,
  // so the bench checks the fields that the levels and the offset fix:
  // order, beam, stamps, pass and syndrome flags, and the levels. With
  // pulses on whole samples frac is 0, so the passes are d - 1 and d.
  localparam int FILL_MAX = 60;
  localparam int FILL_A_LEVEL = 60;
  localparam int FILL_B_LEVEL = 180;
  bit fill_mode = 1'b0;
  int fill_count = 0;

  int fill_beam [FILL_MAX];
  int fill_start [FILL_MAX];
  int fill_offset [FILL_MAX];
  int fill_state [FILL_MAX];
  longint fill_stamp [FILL_MAX];
  logic [7:0] fill_flags [FILL_MAX];
  int fill_waiting = -1;

  function automatic int fill_a_line(int p);
    return 4 * fill_start[p] + fill_beam[p];
  endfunction

  // The synthetic A sends no data, so every partner sample in A's data
  // reads zero and marks A as on. B's level samples show B alone only
  // where they lie before A's data or past A's end (offsets here are at
  // least 52, so never in A's pulses). Otherwise LB is missing and is
  // measured in B's samples 80 to 279 by the estimator's rule, with LAB
  // (B's level, since A adds nothing) as the level seen.
  function automatic bit fill_clear(int d, int o);
    return o % 5 >= 1 && o % 5 <= 3 && (d + o) % 5 >= 1 && (d + o) % 5 <= 3;
  endfunction

  function automatic int distance(int first, int second);
    return first > second ? first - second : second - first;
  endfunction

  function automatic int fill_b_level(int p);
    int d;
    int o;
    int x;
    int margin;
    int center;
    int votes;
    int total;
    int count;
    int balance;
    int deviation;
    int power;
    int step;
    d = fill_offset[p];
    for (int pulse = 0; pulse < 50; pulse += 5) begin
      if (pulse == 0 || pulse == 10 || pulse == 35 || pulse == 45) begin
        for (o = pulse + 1; o <= pulse + 3; o++) begin
          if (fill_clear(d, o) && (d + o < 80 || d + o >= 1200)) return FILL_B_LEVEL;
        end
      end
    end

    // far samples vote, and four that agree give the level
    margin = FILL_A_LEVEL / 8;
    center = 0;
    votes = 0;
    total = 0;
    count = 0;
    balance = 0;
    deviation = 0;
    for (o = 80; o < 280; o++) begin
      if (!fill_clear(d, o)) continue;
      x = int'(synth_word(4 * (fill_start[p] + d + o) + fill_beam[p]) & 16'hff);
      balance += distance(x, FILL_B_LEVEL) <= 3 * margin ? 1 : -1;
      if (distance(x, FILL_A_LEVEL) <= margin) deviation += x - FILL_A_LEVEL;
      if (x <= 2 * margin || distance(x, FILL_A_LEVEL) <= margin || distance(x, FILL_B_LEVEL) <= margin) continue;
      if (votes == 0) begin
        center = x;
        votes = 1;
        total = x;
        count = 1;
      end else if (distance(x, center) <= 2 * margin) begin
        votes++;
        total += x;
        count++;
        if (count == 4) return (total + 2) / 4;
      end else begin
        votes--;
      end
    end

    // otherwise the level seen, or LA moved by the samples near it
    if (balance >= -4) return FILL_B_LEVEL;
    power = 1;
    while (power < -balance) power *= 2;
    step = (2 * distance(deviation, 0) + power / 2) / power;
    step = step < margin ? step : margin;
    if (deviation < 0) return FILL_A_LEVEL - step;
    return FILL_A_LEVEL + step > 255 ? 255 : FILL_A_LEVEL + step;
  endfunction

  task automatic take_fill_record(input logic [7:0] bytes [RECORD_BYTES]);
    int found;
    int p;
    longint expected;
    longint seen;
    longint distance;
    longint best_distance;
    if (bytes[0][7] == 1'b0) begin
      if (fill_waiting >= 0) begin
        fail($sformatf("A record where synthetic pair %0d's B record was due: %s", fill_waiting, record_text(bytes)));
        fill_state[fill_waiting] = PAIR_CUT;
        fill_waiting = -1;
      end
      found = -1;
      best_distance = 0;
      seen = 0;
      for (int q = 0; q < fill_count; q++) begin
        if (fill_state[q] == PAIR_WAITING && fill_beam[q] == bytes[0][3:2] && line_time[fill_a_line(q)] > 0) begin
          expected = stamp_opened(line_time[fill_a_line(q)]);
          distance = record_stamp(bytes, expected) - expected;
          if (distance < 0) distance = -distance;
          if (distance <= STAMP_TOLERANCE && (found < 0 || distance < best_distance)) begin
            found = q;
            best_distance = distance;
            seen = record_stamp(bytes, expected);
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected A record of beam %0d in the queue-full phase: %s", bytes[0][3:2], record_text(bytes)));
        return;
      end
      if (bytes[19] != FILL_A_LEVEL) begin
        fail($sformatf("synthetic pair %0d: A's level is %0d, expected %0d", found, bytes[19], FILL_A_LEVEL));
      end
      fill_stamp[found] = seen;
      fill_flags[found] = bytes[0];
      fill_state[found] = PAIR_A_SEEN;
      fill_waiting = found;
    end else if (fill_waiting < 0) begin
      fail($sformatf("B record without its A record in the queue-full phase: %s", record_text(bytes)));
    end else begin
      p = fill_waiting;
      fill_waiting = -1;
      if (bytes[0][3:2] != fill_beam[p]) begin
        fail($sformatf("B record of beam %0d after synthetic pair %0d's A record: %s", bytes[0][3:2], p, record_text(bytes)));
        fill_state[p] = PAIR_CUT;
        return;
      end
      if (bytes[0][6:4] != {fill_flags[p][5], fill_flags[p][6], fill_flags[p][4]}) begin
        fail($sformatf("synthetic pair %0d: B's flags %03b do not mirror A's %03b",
                       p, bytes[0][6:4], fill_flags[p][6:4]));
      end
      expected = fill_stamp[p] + fill_offset[p] - 1 + bytes[0][4];
      seen = record_stamp(bytes, expected);
      if (seen != expected) begin
        fail($sformatf("synthetic pair %0d: B stamp is %0d ticks off A's stamp plus the pass offset", p, seen - expected));
      end
      if (bytes[19] != fill_b_level(p)) begin
        fail($sformatf("synthetic pair %0d: B's level is %0d, expected %0d", p, bytes[19], fill_b_level(p)));
      end
      fill_state[p] = PAIR_DONE;
    end
  endtask

  task automatic take_record();
    logic [7:0] bytes [RECORD_BYTES];
    for (int i = 0; i < RECORD_BYTES; i++) bytes[i] = rx_bytes[i];
    records_complete++;
    if (bytes[0][6]) records_crc_ok++;
    if (!check_content) return;
    if (bytes[0][1:0] != 2'b00) begin
      fail($sformatf("record byte 0 bits 1:0 not zero: %s", record_text(bytes)));
    end
    if (fill_mode) begin
      take_fill_record(bytes);
    end else if (bytes[0][7] == 1'b0) begin
      if (waiting_b >= 0) begin
        fail($sformatf("A record where pair %0d's B record was due: %s", waiting_b, record_text(bytes)));
        pair_state[waiting_b] = PAIR_CUT;
        waiting_b = -1;
      end
      take_a_record(bytes);
    end else if (waiting_b < 0) begin
      fail($sformatf("B record without its A record: %s", record_text(bytes)));
    end else if (bytes[0][3:2] != pair_beam[waiting_b]) begin
      fail($sformatf("B record of beam %0d after pair %0d's A record: %s",
                     bytes[0][3:2], waiting_b, record_text(bytes)));
      waiting_b = -1;
    end else begin
      take_b_record(bytes);
    end
  endtask

  task automatic take_cut();
    records_cut++;
    if (!cut_allowed()) begin
      fail($sformatf("record cut after %0d bytes with no reset", rx_count));
    end else begin
      note($sformatf("record cut by reset after %0d bytes", rx_count));
    end
    if (waiting_b >= 0) begin
      pair_state[waiting_b] = PAIR_CUT;
      waiting_b = -1;
    end
    if (fill_waiting >= 0) begin
      fill_state[fill_waiting] = PAIR_CUT;
      fill_waiting = -1;
    end
  endtask

  // the framer: one byte at each rising edge of rpl_clk
  always @(posedge rpl_clk) begin
    if (monitor_reply) begin
      if (rpl_valid === 1'b1) begin
        if (rx_count == 0) begin
          rx_first_time = $realtime;
          records_started++;
          if (downlink_ready !== 1'b1 && ($realtime - downlink_fall_time) > 8.0 * clk_period) begin
            fail($sformatf("record started %0.1f ns after downlink_ready fell", $realtime - downlink_fall_time));
          end
        end
        rx_bytes[rx_count] = rpl_data;
        rx_count++;
        if (rx_count == RECORD_BYTES) begin
          take_record();
          rx_count = 0;
        end
      end else if (rx_count > 0) begin
        take_cut();
        rx_count = 0;
      end
    end
  end

  always @(negedge downlink_ready) downlink_fall_time = $realtime;

  // a reset ends any record and any pair that was half sent
  always @(posedge rst_n) begin
    hold_end_time = $realtime;
    if (epoch_time.size() > 0 || monitor_reply) begin
      if (rx_count > 0) begin
        take_cut();
        rx_count = 0;
      end
      if (waiting_b >= 0) begin
        pair_state[waiting_b] = PAIR_CUT;
        waiting_b = -1;
      end
    end
    epoch_time.push_back($realtime);
    epoch_second.push_back(0);
  end

  // rpl_clk pulse widths, so a runt pulse is seen however short
  realtime rpl_rise_time = 0;
  realtime rpl_fall_time = 0;

  always @(posedge rpl_clk) begin
    if (monitor_reply && rpl_fall_time > 0 && ($realtime - rpl_fall_time) < 2.0 * clk_period - 0.01) begin
      fail($sformatf("rpl_clk low for %0.3f ns", $realtime - rpl_fall_time));
    end
    rpl_rise_time = $realtime;
  end

  always @(negedge rpl_clk) begin
    real high_time;
    high_time = $realtime - rpl_rise_time;
    if (monitor_reply && rpl_rise_time > 0 && (high_time < 0.99 * clk_period || high_time > 1.01 * clk_period)) begin
      fail($sformatf("rpl_clk high for %0.3f ns", high_time));
    end
    rpl_fall_time = $realtime;
  end

  // Reply pads once a core cycle, in the middle of the cycle: rpl_clk
  // high one cycle in three, data steady for the two cycles before it
  // rises, and the reset state.
  logic [8:0] reply_history [2];
  int reply_low_run = 0;
  int history_count = 0;
  bit reply_was_high = 1'b0;
  int reset_low_cycles = 0;
  int release_cycles = 0;
  bit rpl_clk_since_release = 1'b0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_low_cycles++;
      release_cycles = 0;
      rpl_clk_since_release = 1'b0;
    end else begin
      reset_low_cycles = 0;
      if (release_cycles < 1000) release_cycles++;
    end
    if (monitor_reply) begin
      if ($isunknown({rpl_clk, rpl_valid, rpl_data, bist_done})) begin
        fail($sformatf("unknown value on the output pads: rpl_clk %b rpl_valid %b rpl_data %b bist_done %b",
                       rpl_clk, rpl_valid, rpl_data, bist_done));
      end
      if (reset_low_cycles > 4) begin
        if (rpl_clk !== 1'b0) fail("rpl_clk high during reset");
        if (rpl_valid !== 1'b0) fail("rpl_valid high during reset");
        if (bist_done !== 1'b0) fail("bist_done high during reset");
      end
      if (rpl_clk === 1'b1) begin
        rpl_clk_since_release = 1'b1;
        if (reply_was_high) begin
          fail("rpl_clk high for more than one core cycle");
        end else if (history_count >= 2 && reply_low_run < 2) begin
          fail($sformatf("rpl_clk low for %0d core cycles", reply_low_run));
        end
        if (history_count >= 2 && ({rpl_valid, rpl_data} !== reply_history[0] || {rpl_valid, rpl_data} !== reply_history[1])) begin
          fail("rpl_data or rpl_valid changed in the two core cycles before rpl_clk rose");
        end
        reply_low_run = 0;
      end else begin
        reply_low_run++;
      end
      reply_was_high = (rpl_clk === 1'b1);
      reply_history[1] = reply_history[0];
      reply_history[0] = {rpl_valid, rpl_data};
      if (history_count < 2) history_count++;
      if (rst_n === 1'b1 && !bist_window && release_cycles == 12 && !rpl_clk_since_release) begin
        fail("rpl_clk did not start within 12 core cycles of the reset release");
      end
    end else begin
      history_count = 0;
      reply_was_high = 1'b0;
      reply_low_run = 0;
    end
  end

  // spi_miso floats whenever spi_cs_n has been high for a few cycles
  bit miso_check = 1'b0;
  realtime spi_cs_rise_time = 0;

  initial begin : miso_monitor
    pin_e state;
    forever begin
      repeat (8) @(negedge clk);
      if (miso_check && spi_cs_n === 1'b1 && ($realtime - spi_cs_rise_time) > 6.0 * clk_period) begin
        probe_miso(state);
        if (state != PIN_FLOAT) fail("spi_miso driven while spi_cs_n is high");
      end
    end
  end

  // SPI master, mode 0, 10 MHz
  bit spi_abort = 1'b0;
  localparam real SPI_HALF = 50.0;

  task automatic spi_frame(input int edges, input logic [23:0] frame, output logic [15:0] data, output int floated);
    pin_e state;
    data = 16'h0000;
    floated = 0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[23];
    #(SPI_HALF);
    for (int i = 0; i < edges; i++) begin
      if (spi_abort) break;
      if (i >= 8 && i < 24) begin
        probe_miso(state);
        if (state == PIN_FLOAT) floated++;
        data[23 - i] = (state == PIN_HIGH);
      end
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      spi_mosi = (i < 23) ? frame[22 - i] : 1'b0;
      #(SPI_HALF);
    end
    spi_cs_n = 1'b1;
    spi_cs_rise_time = $realtime;
    #(2.0 * SPI_HALF + 10.0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    int floated;
    spi_frame(24, {1'b0, address, 16'h0000}, value, floated);
    if (floated > 0) begin
      fail($sformatf("spi_miso floating in %0d data bits of a read of 0x%02x", floated, address));
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    int floated;
    spi_frame(24, {1'b1, address, value}, ignored, floated);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02x reads 0x%04x, expected 0x%04x", what, address, value, expected));
    end
  endtask

  // TAP master: TMS and TDI change 5 ns after the falling edge, TDO is
  // taken at the rising edge. Every sequence starts and ends in
  // Run-Test/Idle.
  bit tap_abort = 1'b0;
  tap_state_e tap_state = TAP_RESET;

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) tap_state <= TAP_RESET;
    else tap_state <= tap_next(tap_state, jtag_tms);
  end

  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    #5.0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_move(input logic tms);
    logic ignored;
    tap_clock(tms, 1'b0, ignored);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR gave %04b, expected %04b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_dr(input int bits, input logic [255:0] din, output logic [255:0] dout);
    dout = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tap_clock(i == bits - 1, din[i], dout[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // DR scan that leaves Shift-DR after every bit for 2 to 4 TCKs in
  // Pause-DR, then ends with Update-DR and a stretch in Run-Test/Idle
  task automatic tap_dr_paused(input int bits, input logic [255:0] din, output logic [255:0] dout);
    dout = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tap_clock(1'b1, din[i], dout[i]);
      if (i < bits - 1) begin
        repeat (2 + i % 3) tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    repeat (8) tap_move(1'b0);
  endtask

  // IR scan that stops in Pause-IR after its second bit and after its
  // last, then leaves through Exit2-IR into Update-IR
  task automatic tap_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 1 || i == 3, code[i], captured[i]);
      if (i == 1) begin
        repeat (3) tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Capture and update with no shift in between
  task automatic tap_ir_empty();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr_empty();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // TDO is sampled just after and just before each TCK edge: it may
  // change only at the falling edge, floats outside Shift-IR and
  // Shift-DR, and is driven inside them.
  bit tdo_check = 1'b0;
  realtime trst_change_time = -1.0e6;

  always @(jtag_trst_n) trst_change_time = $realtime;

  initial begin : tdo_monitor
    pin_e after_fall;
    pin_e before_rise;
    pin_e after_rise;
    pin_e before_fall;
    bit shifting;
    forever begin
      @(negedge jtag_tck);
      #1.0;
      probe_tdo(after_fall);
      #(tck_period / 2.0 - 2.0);
      probe_tdo(before_rise);
      shifting = (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR);
      @(posedge jtag_tck);
      #1.0;
      probe_tdo(after_rise);
      #(tck_period / 2.0 - 2.0);
      probe_tdo(before_fall);
      if (tdo_check && jtag_trst_n === 1'b1 && ($realtime - trst_change_time) > 2.0 * tck_period) begin
        if (after_fall != before_rise) fail("jtag_tdo changed while TCK was low");
        if (after_rise != before_rise) fail("jtag_tdo changed at the rising edge of TCK");
        if (before_fall != after_rise) fail("jtag_tdo changed while TCK was high");
        if (shifting && before_rise == PIN_FLOAT) fail($sformatf("jtag_tdo floating in %s", tap_state.name()));
        if (!shifting && before_rise != PIN_FLOAT) fail($sformatf("jtag_tdo driven in %s", tap_state.name()));
      end
    end
  end

  task automatic check_bypass(input string what);
    logic [255:0] din;
    logic [255:0] dout;
    din = '0;
    din[15:0] = 16'hB38D;
    tap_dr(16, din, dout);
    if (dout[0] !== 1'b0 || dout[15:1] !== din[14:0]) begin
      fail($sformatf("%s: bypass register gave %04x for %04x", what, dout[15:0], din[15:0]));
    end
  endtask

  task automatic check_idcode(input string what);
    logic [255:0] dout;
    tap_dr(32, '0, dout);
    if (dout[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE register gave %08x", what, dout[31:0]));
    end
  endtask

  // the first TCK rising edge 10 ns or more after jtag_trst_n rises
  task automatic tap_after_trst(input realtime release_time);
    jtag_tms = 1'b0;
    @(posedge jtag_tck);
    if ($realtime - release_time < 10.0) @(posedge jtag_tck);
    // TMS is 0 at this edge, so the TAP leaves Test-Logic-Reset only if it takes the edge
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    begin
      logic [31:0] shifted;
      for (int i = 0; i < 32; i++) begin
        tap_clock(i == 31, 1'b0, shifted[i]);
      end
      tap_move(1'b1);
      tap_move(1'b0);
      if (shifted !== IDCODE_VALUE) begin
        fail($sformatf("first TAP access after jtag_trst_n gave %08x, expected IDCODE", shifted));
      end
    end
  endtask

  // start of every run
  task automatic power_on();
    logic [15:0] value;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    pps = 1'b0;
    downlink_ready = 1'b1;
    jtag_tms = 1'b0;
    jtag_tdi = 1'b0;
    #300.0;
    jtag_trst_n = 1'b1;
    #137.3;
    rst_n = 1'b1;
    wait_cycles(20);
    monitor_reply = 1'b1;
    tdo_check = 1'b1;
    miso_check = 1'b1;
    spi_read(REG_CONFIG, value);
    lanes = value[3:0];
    if (lanes < 1 || lanes > 3) begin
      fail($sformatf("CONFIG reads 0x%04x, so LANES is out of range", value));
      lanes = 2;
    end
  endtask

  // after the stream: every required pair, then a quiet tail for strays
  function automatic bit pairs_settled();
    for (int p = 0; p < n_pairs; p++) begin
      if (pair_need[p] == NEED_REQUIRED && pair_state[p] != PAIR_DONE && pair_state[p] != PAIR_CUT) return 1'b0;
      if (pair_need[p] == NEED_OPTIONAL && pair_state[p] == PAIR_A_SEEN) return 1'b0;
    end
    return rx_count == 0;
  endfunction

  task automatic drain(input real budget_ns);
    realtime deadline;
    wait_play_done();
    deadline = $realtime + budget_ns;
    while (!pairs_settled() && $realtime < deadline) #1000.0;
    wait_cycles(2000);
  endtask

  task automatic check_pairs();
    int seen;
    seen = 0;
    for (int p = 0; p < n_pairs; p++) begin
      if (pair_need[p] == NEED_REQUIRED && pair_state[p] == PAIR_CUT) begin
        fail($sformatf("pair %0d (beam %0d, A at line %0d) was cut", p, pair_beam[p], pair_a_line[p]));
      end else if (pair_need[p] == NEED_REQUIRED && pair_state[p] != PAIR_DONE) begin
        fail($sformatf("pair %0d (beam %0d, A at line %0d, B ends at line %0d) gave no records",
                       p, pair_beam[p], pair_a_line[p], pair_b_end_line[p]));
      end
      if (pair_state[p] == PAIR_DONE) seen++;
    end
    if (rx_count > 0) fail($sformatf("record still open after %0d bytes at the end", rx_count));
    note($sformatf("%0d pairs checked, %0d records complete, %0d cut, A stamps within %0d ticks",
                   seen, records_complete, records_cut, worst_stamp_error));
  endtask

  // Figures of the workload. The detection time of a pair is B's 50th
  // sample plus the 12-cycle pad and FIFO stage, and a lane is taken
  // free again 146 cycles before the pair's last byte (pass select,
  // queue write, 40 bytes and the pad stage).
  function automatic realtime found_time(int p);
    return line_time[pair_b_end_line[p] - 4 * (1199 - 50)] + 12.0 * clk_period;
  endfunction

  task automatic print_figures();
    int burst [4];
    int burst_size;
    int bursts;
    int worst_pair_cycles;
    int worst_latency;
    int uncontended;
    realtime busy_from;
    realtime busy_to;
    bit window_set;
    bit used [MAX_PAIRS];

    // bursts: four pairs in four beams whose B ends lie within 16 sample times
    bursts = 0;
    worst_pair_cycles = 0;
    window_set = 1'b0;
    busy_from = 0;
    busy_to = 0;
    for (int p = 0; p < n_pairs; p++) used[p] = 1'b0;
    for (int p = 0; p < n_pairs; p++) begin
      if (used[p] || pair_state[p] != PAIR_DONE) continue;
      burst_size = 0;
      for (int q = p; q < n_pairs && burst_size < 4; q++) begin
        int gap;
        bit beam_taken;
        gap = pair_b_end_line[q] / 4 - pair_b_end_line[p] / 4;
        if (gap < 0) gap = -gap;
        beam_taken = 1'b0;
        for (int k = 0; k < burst_size; k++) if (pair_beam[burst[k]] == pair_beam[q]) beam_taken = 1'b1;
        if (!used[q] && pair_state[q] == PAIR_DONE && gap <= 16 && !beam_taken) begin
          burst[burst_size] = q;
          burst_size++;
        end
      end
      if (burst_size == 4) begin
        realtime last_byte [4];
        realtime t;
        int cycles;
        for (int k = 0; k < 4; k++) begin
          used[burst[k]] = 1'b1;
          last_byte[k] = pair_last_byte[burst[k]];
        end
        for (int i = 0; i < 4; i++) begin
          for (int j = i + 1; j < 4; j++) begin
            if (last_byte[j] < last_byte[i]) begin
              t = last_byte[i];
              last_byte[i] = last_byte[j];
              last_byte[j] = t;
            end
          end
        end
        cycles = $rtoi($ceil((last_byte[3] - last_byte[1]) / clk_period / 2.0));
        note($sformatf("burst of pairs %0d %0d %0d %0d: last bytes %0.1f %0.1f %0.1f %0.1f ns, %0d cycles a pair",
                       burst[0], burst[1], burst[2], burst[3],
                       last_byte[0], last_byte[1], last_byte[2], last_byte[3], cycles));
        if (cycles > worst_pair_cycles) worst_pair_cycles = cycles;
        if (!window_set) begin
          window_set = 1'b1;
          for (int k = 0; k < 4; k++) begin
            if (found_time(burst[k]) > busy_from) busy_from = found_time(burst[k]);
          end
          busy_to = last_byte[3] - 598.0 * clk_period;
        end
        bursts++;
      end
    end
    if (bursts == 0) begin
      fail("the workload holds no burst of four pairs ending together");
    end else begin
      $display("FIGURE pair_cycles %0d", worst_pair_cycles);
    end

    // worst latency of a pair that found a free lane
    worst_latency = 0;
    uncontended = 0;
    for (int p = 0; p < n_pairs; p++) begin
      int busy_lanes;
      if (pair_state[p] != PAIR_DONE) continue;
      busy_lanes = 0;
      for (int q = 0; q < n_pairs; q++) begin
        if (q != p && pair_state[q] == PAIR_DONE && found_time(q) <= found_time(p)
            && pair_last_byte[q] - 146.0 * clk_period > found_time(p)) begin
          busy_lanes++;
        end
      end
      if (busy_lanes < lanes) begin
        int latency;
        latency = $rtoi($ceil((pair_last_byte[p] - line_time[pair_b_end_line[p]]) / clk_period));
        uncontended++;
        if (latency > worst_latency) worst_latency = latency;
      end
    end
    if (uncontended == 0) begin
      fail("no pair of the workload found a free lane");
    end else begin
      note($sformatf("%0d uncontended pairs", uncontended));
      $display("FIGURE latency_cycles %0d", worst_latency);
    end

    if (window_set) begin
      if (busy_to <= busy_from) begin
        fail($sformatf("busy window is empty: %0.1f ns to %0.1f ns", busy_from, busy_to));
      end
      $display("FIGURE busy_from_ns %0d", $rtoi($ceil(busy_from)));
      $display("FIGURE busy_to_ns %0d", $rtoi(busy_to));
    end
  endtask

  // The sample clock stops once the last pair's samples are in the ring.
  // A step waits only for samples below ring_time, so the pair's records
  // must still leave within the 1,600-cycle latency limit. Its second
  // pass is at the higher offset, and its last sample is in the ring once
  // beam 3 has completed the word that holds it. Two more sample times
  // flush the pad register and the FIFO.
  task automatic stop_after_last_pair();
    int p;
    int a_count;
    int d_high;
    int last_time;
    int stop;
    realtime deadline;
    p = -1;
    for (int q = 0; q < n_pairs; q++) begin
      if (pair_need[q] == NEED_REQUIRED && (p < 0 || pair_b_end_line[q] > pair_b_end_line[p])) p = q;
    end
    if (p < 0) begin
      fail("no pair to stop the sample clock after");
      return;
    end
    wait (play_next > pair_a_line[p]);
    a_count = line_count[pair_a_line[p]];
    if (a_count < 0) begin
      fail($sformatf("pair %0d starts before the capture keeps samples", p));
      return;
    end
    d_high = pair_offset[p] + (record_mem[pair_a_record[p] * RECORD_BYTES][4] ? 0 : 1);
    last_time = a_count + d_high + 1199;
    stop = pair_a_line[p] - pair_beam[p] + 4 * ((last_time | 3) - a_count) + 3 + 1 + 8;
    if (stop > play_stop || stop <= play_next) begin
      fail($sformatf("pair %0d leaves no room to stop the sample clock", p));
      return;
    end
    play_stop = stop;
    wait (play_next >= stop);
    @(posedge smp_clk);
    smp_run = 1'b0;
    note($sformatf("smp_clk stopped after line %0d, pair %0d at sample time %0d with offsets up to %0d",
                   stop - 1, p, a_count, d_high));
    deadline = line_time[pair_b_end_line[p]] + 1600.0 * clk_period;
    while (pair_state[p] != PAIR_DONE && $realtime < deadline) @(posedge clk);
    if (pair_state[p] != PAIR_DONE) begin
      fail($sformatf("pair %0d gave no records within 1,600 cycles with smp_clk stopped", p));
    end
    smp_run = 1'b1;
    play_stop = play_lines;
  endtask

  // a plain case: play it all and check every record
  task automatic run_case(input bit figures, input bit stop_bus);
    expect_pairs(0, play_lines);
    pulse_pps();
    start_play(0, play_lines, 1'b0);
    if (stop_bus) stop_after_last_pair();
    drain(200000.0);
    check_pairs();
    spi_expect(REG_STATUS, 16'h0000, "STATUS after the case");
    if (figures) print_figures();
  endtask

  // The traffic case with smp_clk 200 ppm fast, then again after a
  // reset with smp_clk 200 ppm slow. The sample clock is stopped across
  // the change, so its edges restart from the new period.
  task automatic run_ppm();
    run_case(1'b0, 1'b1);

    smp_run = 1'b0;
    #(2.0 * smp_period);
    rst_n = 1'b0;
    forget_pairs();
    smp_period = 3.0 * clk_period * (1.0 + 200.0e-6);
    note($sformatf("smp_clk %0.5f ns", smp_period));
    #200.0;
    smp_run = 1'b1;
    #100.0;
    rst_n = 1'b1;
    wait_cycles(20);
    run_case(1'b0, 1'b1);
  endtask

  // downlink_ready toggled between records and inside them
  bit downlink_toggling = 1'b0;
  bit downlink_toggler = 1'b0;
  int drops_inside = 0;
  int drops_between = 0;

  task automatic toggle_downlink();
    downlink_toggler = 1'b1;
    while (downlink_toggling) begin
      if (random_range(0, 1) == 0) begin
        // inside a record
        wait (rx_count >= 2 || !downlink_toggling);
        #(random_range(0, 8) * 25.0);
      end else begin
        #(random_range(100, 3000) * 1.0);
      end
      downlink_ready = 1'b0;
      if (rx_count > 0) drops_inside++;
      else drops_between++;
      #(random_range(20, 4000) * 1.0);
      downlink_ready = 1'b1;
      #(random_range(100, 2000) * 1.0);
    end
    downlink_ready = 1'b1;
    downlink_toggler = 1'b0;
  endtask

  task automatic run_downlink();
    expect_pairs(0, play_lines);
    pulse_pps();
    downlink_toggling = 1'b1;
    fork
      toggle_downlink();
    join_none
    start_play(0, play_lines, 1'b0);
    wait_play_done();
    downlink_toggling = 1'b0;
    drain(200000.0);
    check_pairs();
    note($sformatf("downlink_ready dropped %0d times inside a record and %0d times between records",
                   drops_inside, drops_between));
    if (drops_inside == 0 || drops_between == 0) fail("downlink_ready was not dropped both inside and between records");
    run_fill();
  endtask

  // Queue full. downlink_ready stays low while synthetic pairs fill the
  // 85 record slots, the result stage, the lane and the eight waiting
  // slots, so that later arrivals find the table full. It rises only
  // once the pair behind the held one is too old for its next pass.
  // Every pair found must then give its two records or count in DROPS,
  // and the pairs that fit in the queue must all give records. Two PPS
  // edges fall inside the first 51 samples of an A, which gives A a
  // borrowed stamp and B a carry into the next second.
  localparam int FILL_PAIRS = 56;
  localparam int FILL_SPACING = 330;
  localparam int QUEUE_PAIRS = 42;
  int fill_release_line = 0;
  int fill_pps_line [2];

  task automatic fill_events();
    fork
      begin
        wait (play_next > fill_release_line);
        downlink_ready = 1'b1;
      end
      for (int k = 0; k < 2; k++) begin
        wait (play_next > fill_pps_line[k] + 1);
        #(25.0 * TICK_CYCLES * clk_period - ($realtime - line_time[fill_pps_line[k]]));
        pulse_pps();
      end
    join_none
  endtask

  task automatic run_fill();
    int beam_free [4];
    int found [FILL_MAX];
    int rank [FILL_MAX];
    int held;
    int stall_end;
    int last_time;
    int resolved;
    int crc_before;
    int records_before;
    int last_count;
    realtime deadline;

    wait (!downlink_toggler);
    spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS before the queue-full phase");
    spi_expect(REG_DROPS, 16'h0000, "DROPS before the queue-full phase");
    spi_expect(REG_RECORDS, 16'h0000, "RECORDS before the queue-full phase");

    // Layout. The first two pairs have B's data after A's end, so their
    // first pass starts before its first word is in the ring.
    synth_count = 0;
    fill_count = FILL_PAIRS;
    beam_free = '{0, 0, 0, 0};
    last_time = 0;
    for (int p = 0; p < FILL_PAIRS; p++) begin
      fill_beam[p] = p % 4;
      fill_offset[p] = (p < 2) ? 1150 - 20 * p : 52 + (p * 7) % 9;
      fill_start[p] = 60 + p * FILL_SPACING;
      if (fill_start[p] < beam_free[fill_beam[p]]) fill_start[p] = beam_free[fill_beam[p]];
      beam_free[fill_beam[p]] = fill_start[p] + fill_offset[p] + 1260;
      if (beam_free[fill_beam[p]] > last_time) last_time = beam_free[fill_beam[p]];
      fill_state[p] = PAIR_WAITING;
      found[p] = fill_start[p] + fill_offset[p] + 50;
      add_preamble(fill_beam[p], fill_start[p], FILL_A_LEVEL);
      add_preamble(fill_beam[p], fill_start[p] + fill_offset[p], FILL_B_LEVEL);
    end

    // detection order
    held = -1;
    for (int p = 0; p < FILL_PAIRS; p++) begin
      rank[p] = 0;
      for (int q = 0; q < FILL_PAIRS; q++) begin
        if (found[q] < found[p] || (found[q] == found[p] && q < p)) rank[p]++;
      end
      if (rank[p] == 5) fill_pps_line[0] = fill_a_line(p);
      if (rank[p] == 30) fill_pps_line[1] = fill_a_line(p);
      if (rank[p] == QUEUE_PAIRS + 1) held = p;
    end
    stall_end = found[held] + 4100;
    fill_release_line = 4 * stall_end;
    fill_events();
    records_before = records_complete;
    crc_before = records_crc_ok;
    fill_mode = 1'b1;
    downlink_ready = 1'b0;
    play_synthetic(last_time);

    // settle: no record for 4,000 cycles
    deadline = $realtime + 60000.0 * clk_period;
    last_count = -1;
    while ((records_complete != last_count || rx_count > 0) && $realtime < deadline) begin
      last_count = records_complete;
      wait_cycles(4000);
    end
    fill_mode = 1'b0;

    resolved = 0;
    for (int p = 0; p < FILL_PAIRS; p++) begin
      if (fill_state[p] == PAIR_DONE) resolved++;
      else if (fill_state[p] != PAIR_WAITING) fail($sformatf("synthetic pair %0d has A's record without B's", p));
      else if (rank[p] < QUEUE_PAIRS) fail($sformatf("synthetic pair %0d, found %0d of %0d, gave no records", p, rank[p], FILL_PAIRS));
    end
    if (records_complete - records_before != 2 * resolved) begin
      fail($sformatf("%0d records in the queue-full phase for %0d resolved pairs", records_complete - records_before, resolved));
    end
    note($sformatf("queue-full phase: %0d pairs, %0d resolved, downlink_ready low until sample time %0d",
                   FILL_PAIRS, resolved, stall_end));
    if (resolved == FILL_PAIRS) fail("no synthetic pair was dropped, so the queue never held up the lane");
    spi_expect(REG_PAIRS, 16'(FILL_PAIRS), "PAIRS after the queue-full phase");
    spi_expect(REG_SINGLES, 16'h0000, "SINGLES after the queue-full phase");
    spi_expect(REG_RECORDS, 16'(2 * resolved), "RECORDS after the queue-full phase");
    spi_expect(REG_DROPS, 16'(FILL_PAIRS - resolved), "DROPS after the queue-full phase");
    spi_expect(REG_CRC_OK, 16'(records_crc_ok - crc_before), "CRC_OK after the queue-full phase");
    spi_expect(REG_SECONDS, 16'(epoch_second[epoch_second.size() - 1]), "SECONDS after the queue-full phase");
    spi_expect(REG_STATUS, 16'h0000, "STATUS after the queue-full phase");
  endtask

  // Downlink hold. With a pair every 340 sample times the lane is always
  // busy with a pair whose B is still arriving, and the next pairs wait
  // in the table. downlink_ready falls as soon as the second pair's
  // records are out, with the queue empty. The queue and its head
  // register then take 43 pairs (85 slots and one record), the result
  // stage holds the next pair, the lane finishes both passes of the one
  // after, and then takes a pair whose first pass must wait for decision
  // region 0. The dispatcher drops the pairs behind it.
  //
  // downlink_ready rises only once the held pair is 65,536 + 600 sample
  // times old. Its age modulo 2^16 then reads 600 again, well inside the
  // limit, so the lane must remember that the pair went too old while it
  // waited, and drop and count it rather than decode overwritten samples.
  localparam int HOLD_SENT = 2;
  localparam int HOLD_TAKEN = 45;
  localparam int AGE_WRAP = 65536;
  localparam int RELEASE_PAST_WRAP = 600;

  task automatic run_downlink_hold();
    int held;
    int resolved;
    int age;
    realtime fall_time;

    held = HOLD_SENT + HOLD_TAKEN;
    if (n_pairs <= held + 1) begin
      fail($sformatf("case %s has %0d pairs, too few to fill the queue", case_name, n_pairs));
      return;
    end
    expect_pairs(0, play_lines);
    for (int p = held; p < n_pairs; p++) pair_need[p] = NEED_OPTIONAL;
    pulse_pps();
    start_play(0, play_lines, 1'b0);

    // the queue empty, the next pair in the lane
    wait (pair_state[HOLD_SENT - 1] == PAIR_DONE);
    wait_cycles(4);
    for (int p = 0; p < n_pairs; p++) begin
      if ((p < HOLD_SENT) != (pair_state[p] == PAIR_DONE)) fail($sformatf("pair %0d is in state %0d when downlink_ready falls", p, pair_state[p]));
    end
    if (rx_count != 0) fail("a record is on the bus when downlink_ready falls");
    if (play_next <= pair_b_end_line[HOLD_SENT] - 4 * (1199 - 50) + 1) begin
      fail($sformatf("pair %0d not yet found when downlink_ready falls", HOLD_SENT));
    end
    downlink_ready = 1'b0;
    fall_time = $realtime;
    note($sformatf("downlink_ready low with pair %0d in the lane", HOLD_SENT));

    // released by the held pair's age, in the capture's sample count
    wait (play_next > pair_a_line[held]);
    if (line_count[pair_a_line[held]] < 0) fail($sformatf("pair %0d starts before the capture keeps samples", held));
    wait (sample_count - line_count[pair_a_line[held]] >= AGE_WRAP + RELEASE_PAST_WRAP);
    downlink_ready = 1'b1;
    age = sample_count - line_count[pair_a_line[held]];
    note($sformatf("downlink_ready high after %0.0f ns, pair %0d held in the lane, %0d sample times old (%0d modulo 2^16)",
                   $realtime - fall_time, held, age, age % AGE_WRAP));
    if (age < AGE_WRAP + RELEASE_PAST_WRAP || age > AGE_WRAP + RELEASE_PAST_WRAP + 100) begin
      fail($sformatf("pair %0d is %0d sample times old at the release, not just past a wrap of its 16-bit age", held, age));
    end
    drain(1.0e6);

    // A lane that took the held pair as young would wait for the ring to
    // pass its last sample again before it could send anything.
    wait (sample_count - line_count[pair_a_line[held]] >= AGE_WRAP + (pair_b_end_line[held] - pair_a_line[held]) / 4 + 100);
    wait_cycles(3000);
    check_pairs();

    // the records stop at the held pair
    resolved = 0;
    for (int p = 0; p < n_pairs; p++) begin
      if (pair_state[p] == PAIR_DONE) resolved++;
    end
    for (int p = held; p < n_pairs; p++) begin
      if (pair_state[p] != PAIR_WAITING) begin
        fail($sformatf("pair %0d gave records after a hold that left its samples overwritten", p));
      end
    end
    note($sformatf("downlink hold: %0d pairs, %0d resolved, %0d to drop", n_pairs, resolved, n_pairs - held));
    spi_expect(REG_PAIRS, 16'(n_pairs), "PAIRS after the hold");
    spi_expect(REG_SINGLES, 16'h0000, "SINGLES after the hold");
    spi_expect(REG_RECORDS, 16'(2 * resolved), "RECORDS after the hold");
    spi_expect(REG_CRC_OK, 16'(records_crc_ok), "CRC_OK after the hold");
    spi_expect(REG_DROPS, 16'(n_pairs - held), "DROPS after the hold");
    begin
      logic [15:0] drops;
      spi_read(REG_DROPS, drops);
      if (drops == 0) fail("no pair was dropped, so the held pair was not caught by its age");
    end
    spi_expect(REG_STATUS, 16'h0000, "STATUS after the hold");

    // the lane takes pairs again: the first pair, replayed in its own beam
    forget_pairs();
    pair_need[0] = NEED_REQUIRED;
    only_beam = pair_beam[0];
    start_play(pair_a_line[0] - pair_a_line[0] % 4, (pair_b_end_line[0] + 4) / 4 * 4, 1'b1);
    drain(200000.0);
    only_beam = -1;
    check_pairs();
    spi_expect(REG_RECORDS, 16'(2 * resolved + 2), "RECORDS after a pair replayed after the hold");
    spi_expect(REG_DROPS, 16'(n_pairs - held), "DROPS after a pair replayed after the hold");
  endtask

  // rst_n alone in mid-traffic and mid-record
  task automatic run_reset();
    logic [15:0] value;
    int floated;
    int waited;
    realtime low_time;
    realtime reset_fall;
    if (reset_line == 0 || reset_lines == 0) begin
      fail({"case ", case_name, " gives no rst_n pulse"});
      return;
    end
    expect_pairs(0, n_lines);
    pulse_pps();
    tap_load(IR_BYPASS);
    start_play(0, n_lines, 1'b0);
    wait_line(reset_line);

    // land inside a record, within 64 bus cycles of the case's line
    waited = 0;
    while (!(rx_count >= 2 && rx_count <= 17) && waited < 64) begin
      @(posedge smp_clk);
      waited++;
    end
    if (!(rx_count >= 2 && rx_count <= 17)) begin
      fail($sformatf("no record on the reply bus near line %0d, so the reset is not mid-record", reset_line));
    end
    #1.7;
    note($sformatf("rst_n falls %0d bus cycles after the case's line, %0d bytes into a record", waited, rx_count));
    reset_fall = $realtime;
    rst_n = 1'b0;
    low_time = reset_lines * smp_period;

    // spi_miso floats in reset even with spi_cs_n low
    if (low_time >= 700.0) begin
      #100.0;
      spi_cs_n = 1'b0;
      repeat (3) begin
        pin_e state;
        #100.0;
        probe_miso(state);
        if (state != PIN_FLOAT) fail("spi_miso driven with spi_cs_n low during reset");
      end
      spi_cs_n = 1'b1;
      spi_cs_rise_time = $realtime;
    end

    // frames inside the reset are ignored and spi_miso keeps floating
    if (low_time >= 3500.0) begin
      #150.0;
      spi_frame(24, {1'b0, REG_ID, 16'h0000}, value, floated);
      if (floated != 16) fail($sformatf("spi_miso driven in %0d bits of a read during reset", 16 - floated));
    end else begin
      note("reset too short for an SPI frame inside it");
    end
    if (low_time >= 6500.0) begin
      spi_frame(24, {1'b1, REG_THRESHOLD, 16'h0011}, value, floated);
    end
    #(low_time - ($realtime - reset_fall));
    rst_n = 1'b1;

    // an SPI frame in the first core cycle after the release
    #2.0;
    spi_expect(REG_ID, ID_VALUE, "first frame after rst_n");
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS after rst_n");
    spi_expect(REG_RECORDS, 16'h0000, "RECORDS after rst_n");
    spi_expect(REG_SECONDS, 16'h0000, "SECONDS after rst_n");
    spi_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after rst_n");
    spi_expect(REG_CONTROL, CONTROL_RESET, "CONTROL after rst_n");
    spi_expect(REG_STATUS, 16'h0000, "STATUS after rst_n");

    // rst_n leaves the TAP alone
    check_bypass("instruction after rst_n");
    tap_load(IR_IDCODE);

    drain(200000.0);
    check_pairs();
    run_overflow();
    run_test_mode();
  endtask

  // clk parked low just after rpl_clk falls, so no rpl_clk pulse is stretched
  task automatic park_core_clock(input real ns);
    @(negedge rpl_clk);
    clk_run = 1'b0;
    wait (clk === 1'b0);
    #(ns);
    clk_run = 1'b1;
  endtask

  // STATUS bit 3 after a stretch with clk stopped and smp_clk running.
  // The sample FIFO fills in eight smp_clk cycles, and the flag must stay
  // until rst_n.
  task automatic run_overflow();
    spi_expect(REG_STATUS, 16'h0000, "STATUS before the FIFO overflow");
    park_core_clock(4000.0);
    wait_cycles(20);
    spi_expect(REG_STATUS, STATUS_FIFO_OVERFLOW, "STATUS after clk stopped for 4 us");
    #20000.0;
    spi_expect(REG_STATUS, STATUS_FIFO_OVERFLOW, "STATUS 20 us after the FIFO overflow");
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #2.0;
    spi_expect(REG_STATUS, 16'h0000, "STATUS after rst_n cleared the FIFO overflow");
  endtask

  // Test mode with scan_en low. The smp_clk registers then run on clk,
  // so the bus is played at one sample per clk cycle with smp_clk
  // stopped, which the FIFO must keep up with. A stretch with clk stopped
  // and smp_clk running must then leave the FIFO alone. The documents
  // promise no decoding in test mode, and rpl_data[3:0] carry the scan
  // outputs, so the reply bus is not checked here.
  task automatic run_test_mode();
    monitor_reply = 1'b0;
    smp_run = 1'b0;
    wait (smp_clk === 1'b0);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    bus_on_clk = 1'b1;
    start_play(0, 4000, 1'b0);
    wait (play_next >= play_stop);
    wait_cycles(50);

    // clk stopped, smp_clk running
    clk_run = 1'b0;
    wait (clk === 1'b0);
    bus_on_clk = 1'b0;
    smp_run = 1'b1;
    #4000.0;
    smp_run = 1'b0;
    wait (smp_clk === 1'b0);
    clk_run = 1'b1;
    wait_cycles(20);
    @(negedge clk);
    test_mode = 1'b0;
    smp_run = 1'b1;
    wait_cycles(20);
    monitor_reply = 1'b1;
    spi_expect(REG_STATUS, 16'h0000, "STATUS after test mode with clk stopped");
  endtask

  // jtag_trst_n alone in mid-traffic, after a BIST run started through
  // JTAG. The TAP's start toggle then stands at 1, and a TAP reset that
  // cleared it would reach the core as a second start, which holds the
  // datapath in reset and loses the traffic.
  bit bist_done_watch = 1'b0;

  always @(negedge bist_done) begin
    if (bist_done_watch) fail("bist_done fell with no BIST start and no rst_n");
  end

  task automatic run_trst();
    logic ignored;
    logic [255:0] dout;
    realtime started;
    real cycles;

    // one JTAG start on the idle chip
    tap_load(IR_MBIST);
    bist_window = 1'b1;
    tap_dr(2, 256'b01, dout);
    started = $realtime;
    fork
      wait (bist_done === 1'b1);
      wait_cycles(9000);
    join_any
    cycles = ($realtime - started) / clk_period;
    if (bist_done !== 1'b1) fail("JTAG BIST before jtag_trst_n: bist_done did not rise within 9,000 cycles");
    else if (cycles < 4000.0 || cycles > 6600.0) fail($sformatf("JTAG BIST before jtag_trst_n took %0.0f cycles", cycles));
    wait_cycles(10);
    bist_window = 1'b0;
    hold_end_time = $realtime;
    spi_expect(REG_STATUS, STATUS_BIST_DONE, "STATUS after a JTAG BIST run");
    bist_done_watch = 1'b1;

    expect_pairs(0, play_lines);
    pulse_pps();
    tap_load(IR_BYPASS);
    start_play(0, play_lines, 1'b0);
    wait (records_started > 0);

    // in Shift-DR of BYPASS when the reset comes
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (3) tap_clock(1'b0, 1'b1, ignored);
    @(posedge jtag_tck);
    #(0.9 * tck_period);
    jtag_trst_n = 1'b0;
    note($sformatf("jtag_trst_n low with %0d records seen, %0.0f cycles after a JTAG BIST start",
                   records_started, ($realtime - started) / clk_period));
    #100.0;
    jtag_trst_n = 1'b1;
    tap_after_trst($realtime);
    check_idcode("IDCODE after jtag_trst_n");
    tap_load(IR_BYPASS);
    check_bypass("BYPASS loaded after jtag_trst_n");
    drain(200000.0);
    check_pairs();

    // the BIST result outlives the TAP reset, and no run followed it
    spi_expect(REG_STATUS, STATUS_BIST_DONE, "STATUS after jtag_trst_n");
    tap_load(IR_MBIST);
    tap_dr(2, '0, dout);
    if (dout[1:0] !== 2'b01) fail($sformatf("MBIST register captured %02b after jtag_trst_n", dout[1:0]));
    if (bist_done !== 1'b1) fail("bist_done low after jtag_trst_n");
    bist_done_watch = 1'b0;
  endtask

  // Memory BIST in mid-traffic. A second start through the other port
  // 2,000 cycles in must be ignored, so the run still ends within the
  // 6,600 cycles that the case allows before traffic restarts.
  task automatic start_bist(input bit through_jtag);
    logic [255:0] dout;
    if (through_jtag) begin
      tap_dr(2, 256'b01, dout);
    end else begin
      spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
    end
  endtask

  task automatic run_mbist(input bit through_jtag);
    logic [255:0] dout;
    logic [15:0] value;
    logic [15:0] pairs_before;
    realtime started;
    realtime finished;
    real cycles;
    if (bist_line == 0) begin
      fail({"case ", case_name, " gives no BIST start"});
      return;
    end
    expect_pairs(0, n_lines);
    pulse_pps();
    tap_load(IR_MBIST);
    tap_dr(2, '0, dout);
    if (dout[1:0] !== 2'b00) fail($sformatf("MBIST register captured %02b before any run", dout[1:0]));
    start_play(0, n_lines, 1'b0);

    // the start lands on the case's line: 5 TCK for the JTAG scan, 24 SPI bits
    wait_line(bist_line - (through_jtag ? 20 : 98) - 200);
    spi_read(REG_PAIRS, pairs_before);
    wait_line(bist_line - (through_jtag ? 20 : 98));
    bist_window = 1'b1;
    start_bist(through_jtag);
    started = $realtime;
    note($sformatf("BIST started at line %0d", play_next));
    if (bist_done !== 1'b0) fail("bist_done high after a start");

    wait_cycles(800);
    spi_read(REG_STATUS, value);
    if (value !== STATUS_BIST_RUNNING) begin
      fail($sformatf("STATUS reads 0x%04x during BIST", value));
    end
    while ($realtime - started < 2000.0 * clk_period) @(posedge clk);
    start_bist(!through_jtag);

    fork
      wait (bist_done === 1'b1);
      wait_cycles(9000);
    join_any
    finished = $realtime;
    cycles = (finished - started) / clk_period;
    if (bist_done !== 1'b1) begin
      fail("bist_done did not rise within 9,000 cycles");
    end else if (cycles < 4000.0 || cycles > 6600.0) begin
      fail($sformatf("BIST took %0.0f cycles", cycles));
    end else begin
      note($sformatf("BIST took %0.0f cycles", cycles));
      $display("FIGURE bist_from_ns %0d", $rtoi($ceil(started)));
      $display("FIGURE bist_to_ns %0d", $rtoi(finished));
    end
    wait_cycles(10);
    bist_window = 1'b0;
    hold_end_time = $realtime;
    if (waiting_b >= 0) begin
      pair_state[waiting_b] = PAIR_CUT;
      waiting_b = -1;
    end

    spi_expect(REG_STATUS, STATUS_BIST_DONE, "STATUS after BIST");
    spi_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after BIST");
    spi_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after BIST");
    spi_expect(REG_SECONDS, 16'h0001, "SECONDS after BIST");
    spi_read(REG_PAIRS, value);
    if (value < pairs_before) fail($sformatf("PAIRS fell from %0d to %0d over BIST", pairs_before, value));
    tap_dr(2, '0, dout);
    if (dout[1:0] !== 2'b01) fail($sformatf("MBIST register captured %02b after the run", dout[1:0]));
    if (bist_done !== 1'b1) fail("bist_done fell after the run");
    drain(200000.0);
    check_pairs();

    // a stuck bit in the reply queue, then a clean run that clears it
    idle_bist(through_jtag, 1'b1, "stuck queue bit");
    idle_bist(through_jtag, 1'b0, "clean run after the stuck bit");
  endtask

  // BIST on an idle chip, with or without the reply queue macro's stuck
  // bit. A fault must show in STATUS, in BIST_FAIL (the queue's bit alone)
  // and in the MBIST register.
  task automatic idle_bist(input bit through_jtag, input bit stuck, input string what);
    logic [255:0] dout;
    logic [15:0] value;
    realtime started;
    real cycles;
    queue_stuck = stuck;
    bist_window = 1'b1;
    start_bist(through_jtag);
    started = $realtime;
    wait_cycles(800);
    if (bist_done !== 1'b0) fail({what, ": bist_done high during the run"});
    spi_read(REG_STATUS, value);
    if ((value & (STATUS_BIST_RUNNING | STATUS_BIST_DONE)) !== STATUS_BIST_RUNNING) begin
      fail($sformatf("%s: STATUS reads 0x%04x during BIST", what, value));
    end

    fork
      wait (bist_done === 1'b1);
      wait_cycles(9000);
    join_any
    cycles = ($realtime - started) / clk_period;
    if (bist_done !== 1'b1) fail({what, ": bist_done did not rise within 9,000 cycles"});
    else if (cycles < 4000.0 || cycles > 6600.0) fail($sformatf("%s: BIST took %0.0f cycles", what, cycles));
    wait_cycles(10);
    bist_window = 1'b0;
    hold_end_time = $realtime;
    queue_stuck = 1'b0;

    spi_expect(REG_STATUS, stuck ? (STATUS_BIST_DONE | STATUS_BIST_FAIL) : STATUS_BIST_DONE, {what, ": STATUS after BIST"});
    spi_expect(REG_BIST_FAIL, stuck ? BIST_FAIL_QUEUE : 16'h0000, {what, ": BIST_FAIL after BIST"});
    tap_dr(2, '0, dout);
    if (dout[1:0] !== {stuck, 1'b1}) fail($sformatf("%s: MBIST register captured %02b after the run", what, dout[1:0]));
    note($sformatf("%s: BIST took %0.0f cycles", what, cycles));
  endtask

  // register map through SPI
  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] ignored;
    int floated;
    logic [6:0] read_only [10];
    logic [6:0] unlisted [12];
    int expected_pairs;
    int expected_crc;

    // reset values, before any PPS
    spi_expect(REG_ID, ID_VALUE, "ID at reset");
    spi_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG at reset");
    spi_expect(REG_CONTROL, CONTROL_RESET, "CONTROL at reset");
    spi_expect(REG_STATUS, 16'h0000, "STATUS at reset");
    spi_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD at reset");
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS at reset");
    spi_expect(REG_SINGLES, 16'h0000, "SINGLES at reset");
    spi_expect(REG_DROPS, 16'h0000, "DROPS at reset");
    spi_expect(REG_RECORDS, 16'h0000, "RECORDS at reset");
    spi_expect(REG_CRC_OK, 16'h0000, "CRC_OK at reset");
    spi_expect(REG_SECONDS, 16'h0000, "SECONDS at reset");
    spi_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL at reset");
    pulse_pps();
    pulse_pps();
    spi_expect(REG_SECONDS, 16'h0002, "SECONDS after two PPS edges");

    // read-write registers
    spi_write(REG_CONTROL, 16'h0000);
    spi_expect(REG_CONTROL, 16'h0000, "CONTROL written 0x0000");
    spi_write(REG_CONTROL, 16'hFFF9);
    spi_expect(REG_CONTROL, 16'h0001, "CONTROL written 0xFFF9");
    spi_write(REG_THRESHOLD, 16'h00A5);
    spi_expect(REG_THRESHOLD, 16'h00A5, "THRESHOLD written 0x00A5");
    spi_write(REG_THRESHOLD, 16'h5A3C);
    spi_expect(REG_THRESHOLD, 16'h003C, "THRESHOLD written 0x5A3C");
    spi_write(REG_THRESHOLD, THRESHOLD_RESET);
    spi_expect(REG_STATUS, 16'h0000, "STATUS after the CONTROL writes");

    // read-only registers keep their values
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_PAIRS, REG_SINGLES, REG_DROPS,
                  REG_RECORDS, REG_CRC_OK, REG_SECONDS, REG_BIST_FAIL};
    for (int i = 0; i < 10; i++) begin
      spi_write(read_only[i], 16'hFFFF);
      spi_write(read_only[i], 16'h5555);
    end
    spi_expect(REG_ID, ID_VALUE, "ID after writes");
    spi_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG after writes");
    spi_expect(REG_STATUS, 16'h0000, "STATUS after writes");
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS after writes");
    spi_expect(REG_SINGLES, 16'h0000, "SINGLES after writes");
    spi_expect(REG_DROPS, 16'h0000, "DROPS after writes");
    spi_expect(REG_RECORDS, 16'h0000, "RECORDS after writes");
    spi_expect(REG_CRC_OK, 16'h0000, "CRC_OK after writes");
    spi_expect(REG_SECONDS, 16'h0002, "SECONDS after writes");
    spi_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after writes");

    // Unlisted addresses, among them the aliases of CONTROL and
    // THRESHOLD under a short decode. Those get 0, which would stop
    // detection or lower the threshold if they landed.
    unlisted = '{7'h0C, 7'h0F, 7'h10, 7'h12, 7'h14, 7'h22, 7'h24, 7'h42, 7'h44, 7'h4B, 7'h7E, 7'h7F};
    for (int i = 0; i < 12; i++) begin
      value = (unlisted[i][3:0] == 4'h2 || unlisted[i][3:0] == 4'h4) ? 16'h0000 : 16'hFFFF;
      spi_write(unlisted[i], value);
      spi_expect(unlisted[i], 16'h0000, "unlisted address");
    end
    spi_expect(REG_CONTROL, CONTROL_RESET, "CONTROL after unlisted writes");
    spi_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after unlisted writes");

    // short and long frames
    spi_frame(23, {1'b1, REG_THRESHOLD, 16'h0011}, ignored, floated);
    spi_frame(16, {1'b1, REG_THRESHOLD, 16'h0012}, ignored, floated);
    spi_frame(1, {1'b1, REG_THRESHOLD, 16'h0013}, ignored, floated);
    spi_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after short writes");
    spi_frame(25, {1'b1, REG_THRESHOLD, 16'h0014}, ignored, floated);
    spi_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after a 25-bit write");
    spi_frame(25, {1'b1, REG_CONTROL, 16'h0000}, ignored, floated);
    spi_expect(REG_CONTROL, CONTROL_RESET, "CONTROL after a 25-bit write");
    spi_write(REG_CONTROL, CONTROL_ENABLE);

    // With enable low a strong pair must not be found
    spi_write(REG_CONTROL, 16'h0000);
    synth_count = 0;
    add_preamble(2, 100, 100);
    add_preamble(2, 400, 250);
    play_synthetic(480);
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS with CONTROL.enable low");
    spi_write(REG_CONTROL, CONTROL_ENABLE);

    // THRESHOLD 0 acts as 1. Zeros alone would pass as 0, and a
    // preamble of level 1 passes only at 1, so one pair must be found.
    spi_write(REG_THRESHOLD, 16'h0000);
    spi_expect(REG_THRESHOLD, 16'h0000, "THRESHOLD written 0");
    synth_count = 0;
    play_synthetic(80);
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS on zeros with THRESHOLD 0");
    synth_count = 0;
    add_preamble(0, 20, 1);
    add_preamble(0, 320, 3);
    play_synthetic(400);
    spi_expect(REG_PAIRS, 16'h0001, "PAIRS after a level-1 A and a level-3 B with THRESHOLD 0");

    // a reset drops that pair before it can give records
    rst_n = 1'b0;
    #300.0;
    rst_n = 1'b1;
    wait_cycles(8);
    spi_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after rst_n");
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS after rst_n");

    // counters after traffic, then CONTROL.clear
    run_case(1'b0, 1'b0);
    expected_pairs = 0;
    expected_crc = 0;
    for (int p = 0; p < n_pairs; p++) begin
      if (pair_need[p] != NEED_NONE) begin
        expected_pairs++;
        if (record_mem[pair_a_record[p] * RECORD_BYTES][6]) expected_crc++;
        if (record_mem[(pair_a_record[p] + 1) * RECORD_BYTES][6]) expected_crc++;
      end
    end
    spi_expect(REG_PAIRS, 16'(expected_pairs), "PAIRS after the case");
    spi_expect(REG_RECORDS, 16'(2 * expected_pairs), "RECORDS after the case");
    spi_expect(REG_CRC_OK, 16'(expected_crc), "CRC_OK after the case");
    spi_expect(REG_DROPS, 16'h0000, "DROPS after the case");
    spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
    spi_expect(REG_CONTROL, CONTROL_ENABLE, "CONTROL after clear");
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS after clear");
    spi_expect(REG_SINGLES, 16'h0000, "SINGLES after clear");
    spi_expect(REG_DROPS, 16'h0000, "DROPS after clear");
    spi_expect(REG_RECORDS, 16'h0000, "RECORDS after clear");
    spi_expect(REG_CRC_OK, 16'h0000, "CRC_OK after clear");
  endtask

  // boundary scan: pads as the TAP sees them
  task automatic read_outputs(output pin_e pads [BSR_OUTPUTS]);
    pin_e miso;
    for (int j = 0; j < 8; j++) pads[j] = rpl_data[j] ? PIN_HIGH : PIN_LOW;
    pads[8] = rpl_valid ? PIN_HIGH : PIN_LOW;
    pads[9] = rpl_clk ? PIN_HIGH : PIN_LOW;
    pads[10] = bist_done ? PIN_HIGH : PIN_LOW;
    probe_miso(miso);
    pads[11] = miso;
  endtask

  task automatic drive_inputs(input logic [BSR_INPUTS-1:0] value);
    smp_data = value[7:0];
    smp_frame = value[8];
    smp_park = value[9];
    clk_park = value[10];
    rst_n = value[11];
    spi_sclk = value[12];
    spi_cs_n = value[13];
    spi_mosi = value[14];
    pps = value[15];
    downlink_ready = value[16];
    scan_en = value[17];
    #1.0;
  endtask

  task automatic run_jtag();
    logic [255:0] din;
    logic [255:0] dout;
    logic [3:0] unused_codes [11];
    int length;
    pin_e base [2][BSR_OUTPUTS];
    pin_e walk [2][BSR_LENGTH][BSR_OUTPUTS];
    int data_cell [BSR_OUTPUTS];
    int enable_cell;
    logic enable_on;
    bit is_output [BSR_LENGTH];
    int input_cell [BSR_INPUTS];
    logic [BSR_INPUTS-1:0] pattern;
    logic [BSR_LENGTH-1:0] capture_base;
    logic [BSR_LENGTH-1:0] capture_walk;
    pin_e pads [BSR_OUTPUTS];
    pin_e functional [BSR_OUTPUTS];
    logic [3:0] ir_captured;

    // identification and bypass
    check_idcode("IDCODE after jtag_trst_n");
    tap_load(IR_BYPASS);
    check_bypass("BYPASS");
    unused_codes = '{4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1001,
                     4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    for (int i = 0; i < 11; i++) begin
      tap_load(unused_codes[i]);
      check_bypass($sformatf("instruction %04b", unused_codes[i]));
    end
    tap_load(IR_IDCODE);
    check_idcode("IDCODE loaded");

    // five TCK with TMS high from Shift-DR
    tap_load(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    check_idcode("IDCODE after five TMS-high cycles");

    // IR scans with pauses, and an IR capture with no shift after it
    tap_ir_paused(IR_BYPASS, ir_captured);
    if (ir_captured !== IR_CAPTURE) fail($sformatf("paused Capture-IR gave %04b", ir_captured));
    check_bypass("BYPASS through a paused IR scan");
    tap_ir_paused(IR_IDCODE, ir_captured);
    if (ir_captured !== IR_CAPTURE) fail($sformatf("paused Capture-IR gave %04b", ir_captured));
    check_idcode("IDCODE through a paused IR scan");
    tap_load(IR_BYPASS);
    tap_ir_empty();
    check_idcode("instruction after an IR scan of no bits");

    // MBIST register before any run
    tap_load(IR_MBIST);
    tap_dr(2, '0, dout);
    if (dout[1:0] !== 2'b00) fail($sformatf("MBIST register captured %02b before any run", dout[1:0]));

    // boundary register length, with the pads in functional use
    tap_load(IR_SAMPLE);
    din = '0;
    din[100] = 1'b1;
    tap_dr(200, din, dout);
    length = -1;
    for (int i = 199; i >= 100; i--) if (dout[i] === 1'b1) length = i - 100;
    if (length != BSR_LENGTH) begin
      fail($sformatf("boundary register is %0d cells, expected %0d", length, BSR_LENGTH));
      return;
    end
    if (records_started != 0) fail("records on an idle bus");

    // EXTEST walk: one cell flipped at a time from all zeros and all ones
    monitor_reply = 1'b0;
    miso_check = 1'b0;
    clk_run = 1'b0;
    smp_run = 1'b0;
    tap_dr(BSR_LENGTH, '0, dout);
    tap_load(IR_EXTEST);
    for (int b = 0; b < 2; b++) begin
      din = b ? {256{1'b1}} : '0;
      tap_dr(BSR_LENGTH, din, dout);
      read_outputs(pads);
      base[b] = pads;
      for (int k = 0; k < BSR_LENGTH; k++) begin
        din = b ? {256{1'b1}} : '0;
        din[k] = ~din[k];
        tap_dr(BSR_LENGTH, din, dout);
        read_outputs(pads);
        walk[b][k] = pads;
      end
    end

    // each output pad follows exactly one cell, and one cell enables spi_miso
    for (int j = 0; j < BSR_OUTPUTS; j++) data_cell[j] = -1;
    for (int k = 0; k < BSR_LENGTH; k++) is_output[k] = 1'b0;
    enable_cell = -1;
    for (int j = 0; j < BSR_OUTPUTS - 1; j++) begin
      if (base[0][j] != PIN_LOW || base[1][j] != PIN_HIGH) begin
        fail($sformatf("EXTEST: output pad %0d is %s with all cells 0 and %s with all cells 1",
                       j, base[0][j].name(), base[1][j].name()));
      end
    end
    if (base[0][11] == PIN_FLOAT && base[1][11] == PIN_HIGH) begin
      enable_on = 1'b1;
    end else if (base[0][11] == PIN_LOW && base[1][11] == PIN_FLOAT) begin
      enable_on = 1'b0;
    end else begin
      fail($sformatf("EXTEST: spi_miso is %s with all cells 0 and %s with all cells 1",
                     base[0][11].name(), base[1][11].name()));
      enable_on = 1'b1;
    end
    for (int k = 0; k < BSR_LENGTH; k++) begin
      int changed;
      changed = 0;
      for (int j = 0; j < BSR_OUTPUTS; j++) begin
        for (int b = 0; b < 2; b++) begin
          if (walk[b][k][j] != base[b][j]) begin
            bit float_change;
            float_change = (walk[b][k][j] == PIN_FLOAT) != (base[b][j] == PIN_FLOAT);
            if (j == 11 && float_change) begin
              if (enable_cell >= 0 && enable_cell != k) fail($sformatf("EXTEST: cells %0d and %0d both enable spi_miso", enable_cell, k));
              enable_cell = k;
            end else begin
              if (data_cell[j] >= 0 && data_cell[j] != k) fail($sformatf("EXTEST: cells %0d and %0d both drive output pad %0d", data_cell[j], k, j));
              data_cell[j] = k;
            end
            changed++;
          end
        end
      end
      if (changed > 2) fail($sformatf("EXTEST: cell %0d moves more than one pad", k));
    end
    for (int j = 0; j < BSR_OUTPUTS; j++) begin
      if (data_cell[j] < 0) fail($sformatf("EXTEST: no cell drives output pad %0d", j));
      else is_output[data_cell[j]] = 1'b1;
    end
    if (enable_cell < 0) fail("EXTEST: no cell enables spi_miso");
    else is_output[enable_cell] = 1'b1;
    if (failures > 0) return;
    note($sformatf("EXTEST: output cells found, spi_miso enable in cell %0d (active %0d)", enable_cell, enable_on));

    // a random pattern on every output cell at once
    for (int k = 0; k < BSR_LENGTH; k++) din[k] = next_random() % 2;
    tap_dr(BSR_LENGTH, din, dout);
    read_outputs(pads);
    for (int j = 0; j < BSR_OUTPUTS; j++) begin
      pin_e expected;
      expected = din[data_cell[j]] ? PIN_HIGH : PIN_LOW;
      if (j == 11 && din[enable_cell] != enable_on) expected = PIN_FLOAT;
      if (pads[j] != expected) fail($sformatf("EXTEST: output pad %0d is %s for a random pattern", j, pads[j].name()));
    end

    // SAMPLE walk: every covered input pad is captured by its own cell
    tap_load(IR_SAMPLE);
    bus_hold = 1'b1;
    for (int i = 0; i < BSR_INPUTS; i++) input_cell[i] = -1;
    drive_inputs('0);
    read_outputs(pads);
    tap_dr(BSR_LENGTH, '0, dout);
    capture_base = dout[BSR_LENGTH-1:0];
    for (int j = 0; j < BSR_OUTPUTS; j++) begin
      if (pads[j] != PIN_FLOAT && capture_base[data_cell[j]] !== (pads[j] == PIN_HIGH)) begin
        fail($sformatf("SAMPLE: the cell of output pad %0d did not capture the pad", j));
      end
    end
    if (capture_base[enable_cell] !== ((pads[11] != PIN_FLOAT) ? enable_on : ~enable_on)) begin
      fail("SAMPLE: the enable cell of spi_miso did not capture the enable");
    end
    for (int i = 0; i < BSR_INPUTS; i++) begin
      pattern = '0;
      pattern[i] = 1'b1;
      drive_inputs(pattern);
      tap_dr(BSR_LENGTH, '0, dout);
      capture_walk = dout[BSR_LENGTH-1:0];
      for (int k = 0; k < BSR_LENGTH; k++) begin
        if (!is_output[k] && capture_walk[k] !== capture_base[k]) begin
          if (input_cell[i] >= 0 || capture_walk[k] !== 1'b1) fail($sformatf("SAMPLE: input pad %0d moves cell %0d", i, k));
          input_cell[i] = k;
        end
      end
      if (input_cell[i] < 0) fail($sformatf("SAMPLE: no cell captures input pad %0d", i));
    end
    for (int k = 0; k < BSR_LENGTH; k++) begin
      if (!is_output[k] && capture_base[k] !== 1'b0) fail($sformatf("SAMPLE: input cell %0d captured 1 with every input low", k));
    end
    for (int i = 0; i < BSR_INPUTS; i++) begin
      for (int m = i + 1; m < BSR_INPUTS; m++) begin
        if (input_cell[i] >= 0 && input_cell[i] == input_cell[m]) fail($sformatf("SAMPLE: input pads %0d and %0d share cell %0d", i, m, input_cell[i]));
      end
    end
    drive_inputs({BSR_INPUTS{1'b1}});
    tap_dr(BSR_LENGTH, '0, dout);
    for (int i = 0; i < BSR_INPUTS; i++) begin
      if (input_cell[i] >= 0 && dout[input_cell[i]] !== 1'b1) fail($sformatf("SAMPLE: input pad %0d not captured high", i));
    end

    // Paused SAMPLE/PRELOAD scans. Input cells alternate with their
    // neighbours, and the output cells hold the stopped core's pads. An
    // unpaused scan of the same pads gives the reference, and the bits
    // shifted in must come out behind the register.
    for (int round = 0; round < 2; round++) begin
      logic [255:0] reference;
      for (int i = 0; i < BSR_INPUTS; i++) pattern[i] = (input_cell[i] + round) % 2;
      drive_inputs(pattern);
      din = '0;
      for (int k = 0; k < 2 * BSR_LENGTH; k++) din[k] = (k + round) % 2;
      tap_dr(2 * BSR_LENGTH, din, reference);
      for (int i = 0; i < BSR_INPUTS; i++) begin
        if (reference[input_cell[i]] !== pattern[i]) fail($sformatf("SAMPLE: input pad %0d not captured in round %0d", i, round));
      end
      if (reference[2*BSR_LENGTH-1:BSR_LENGTH] !== din[BSR_LENGTH-1:0]) fail("SAMPLE: shifted-in bits did not pass the register");
      tap_dr_paused(2 * BSR_LENGTH, din, dout);
      for (int k = 0; k < 2 * BSR_LENGTH; k++) begin
        if (dout[k] !== reference[k]) begin
          fail($sformatf("SAMPLE: paused scan gave %b at position %0d, unpaused %b", dout[k], k, reference[k]));
        end
      end
    end

    // PRELOAD through a paused scan, then EXTEST drives it at once
    for (int k = 0; k < BSR_LENGTH; k++) din[k] = (k % 2 == 0) ^ (next_random() % 4 == 0);
    tap_dr_paused(BSR_LENGTH, din, dout);
    tap_load(IR_EXTEST);
    read_outputs(pads);
    for (int j = 0; j < BSR_OUTPUTS; j++) begin
      pin_e expected;
      expected = din[data_cell[j]] ? PIN_HIGH : PIN_LOW;
      if (j == 11 && din[enable_cell] != enable_on) expected = PIN_FLOAT;
      if (pads[j] != expected) fail($sformatf("PRELOAD: output pad %0d is %s at EXTEST", j, pads[j].name()));
    end

    // A DR scan of no bits under SAMPLE/PRELOAD updates the cells with
    // what they captured, which replaces an all-ones preload. EXTEST
    // must then drive the pads as the stopped core does.
    tap_load(IR_SAMPLE);
    read_outputs(functional);
    if (!functional.or() with (item != PIN_HIGH)) fail("capture with no shift: every output pad is high, so an all-ones preload would hide a fault");
    tap_dr(BSR_LENGTH, {256{1'b1}}, dout);
    tap_dr_empty();
    tap_load(IR_EXTEST);
    read_outputs(pads);
    for (int j = 0; j < BSR_OUTPUTS; j++) begin
      if (pads[j] != functional[j]) begin
        fail($sformatf("capture with no shift: output pad %0d is %s at EXTEST, %s in functional use",
                       j, pads[j].name(), functional[j].name()));
      end
    end

    // back to functional pads
    drive_inputs(18'h1_2000);
    clk_park = 1'b0;
    smp_park = 1'b0;
    #1.0;
    clk_run = 1'b1;
    smp_run = 1'b1;
    bus_hold = 1'b0;
    tap_load(IR_IDCODE);
    #300.0;
    rst_n = 1'b1;
    wait_cycles(20);
    monitor_reply = 1'b1;
    miso_check = 1'b1;
    spi_expect(REG_ID, ID_VALUE, "ID after boundary scan");
    wait_cycles(30);
    if (rpl_clk_since_release !== 1'b1) fail("rpl_clk not running after boundary scan");
  endtask

  // Minimum resets from a random state. Traffic, an SPI write and a
  // BYPASS shift are all in flight when rst_n falls for exactly 200 ns,
  // with jtag_trst_n low for exactly 100 ns inside it. At once after
  // the release a case pair starts on the bus, an SPI frame starts and
  // the TAP is used.
  bit tap_busy = 1'b0;

  task automatic shift_until_abort();
    logic ignored;
    tap_load(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    while (!tap_abort) tap_clock(1'b0, next_random() % 2, ignored);
  endtask

  task automatic run_reset_minimum();
    int first;
    int length;
    int chosen;
    int candidates;
    int start_line;
    int stop_line;
    bit extended;
    realtime reset_fall;
    realtime trst_rise;
    real reset_delay;

    // pair to replay at the release: no other pair may straddle its start
    candidates = 0;
    chosen = -1;
    for (int p = 0; p < n_pairs; p++) begin
      bit clear;
      int line;
      line = pair_a_line[p] - pair_a_line[p] % 4;
      clear = 1'b1;
      for (int q = 0; q < n_pairs; q++) begin
        if (pair_a_line[q] < line && pair_b_end_line[q] >= line) clear = 1'b0;
      end
      if (clear && pair_flag[p] == 0) begin
        candidates++;
        if (random_range(1, candidates) == 1) chosen = p;
      end
    end
    if (chosen < 0) begin
      fail({"case ", case_name, " has no pair to replay after the reset"});
      return;
    end
    start_line = pair_a_line[chosen] - pair_a_line[chosen] % 4;
    stop_line = pair_b_end_line[chosen] + 1;
    extended = 1'b1;
    while (extended) begin
      extended = 1'b0;
      for (int q = 0; q < n_pairs; q++) begin
        if (pair_a_line[q] < stop_line && pair_b_end_line[q] >= stop_line) begin
          stop_line = pair_b_end_line[q] + 1;
          extended = 1'b1;
        end
      end
    end
    stop_line = (stop_line + 3) / 4 * 4;
    if (stop_line > n_lines) stop_line = n_lines;

    // random traffic, not checked against the case
    check_content = 1'b0;
    pulse_pps();
    first = random_range(0, n_lines / 8) * 4;
    length = random_range(500, 2500) * 4;
    if (first + length > n_lines) length = n_lines - first;
    start_play(first, first + length, 1'b0);
    wait_line(first + random_range(length / 8, length / 2));
    reset_delay = 2500.0 + random_range(0, 99999) * 0.01;
    fork
      begin
        logic [15:0] ignored;
        int floated;
        #(reset_delay - random_range(100, 2300));
        spi_frame(24, {1'b1, REG_THRESHOLD, 16'h0031}, ignored, floated);
      end
      shift_until_abort();
    join_none
    #(reset_delay);

    // both resets at their minimum
    reset_fall = $realtime;
    rst_n = 1'b0;
    spi_abort = 1'b1;
    play_stop = play_next;
    note($sformatf("rst_n falls at line %0d, %0d bytes into the reply bus", play_next, rx_count));
    #(random_range(0, 9000) * 0.01);
    jtag_trst_n = 1'b0;
    tap_abort = 1'b1;
    #100.0;
    jtag_trst_n = 1'b1;
    trst_rise = $realtime;
    #(200.0 - ($realtime - reset_fall));
    rst_n = 1'b1;
    check_content = 1'b1;
    spi_abort = 1'b0;
    tap_abort = 1'b0;

    // at once after the release
    expect_pairs(start_line, stop_line);
    note($sformatf("replaying lines %0d to %0d from pair %0d", start_line, stop_line, chosen));
    fork
      begin
        @(posedge smp_clk);
        @(posedge smp_clk);
        #1.0;
        start_play(start_line, stop_line, 1'b1);
      end
      begin
        #2.0;
        spi_expect(REG_ID, ID_VALUE, "first frame after the minimum rst_n");
        spi_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after a write cut by rst_n");
        spi_expect(REG_PAIRS, 16'h0000, "PAIRS after the minimum rst_n");
      end
      begin
        tap_after_trst(trst_rise);
        tap_load(IR_BYPASS);
        check_bypass("BYPASS loaded after the minimum jtag_trst_n");
      end
    join
    drain(200000.0);
    check_pairs();

    // A frame at the second smp_clk edge after a release comes while the
    // capture is still in reset. The same pair follows it with no other
    // frame, so the chip must drop it all. Replayed with its frames, it
    // must then decode.
    forget_pairs();
    @(posedge smp_clk);
    #3.0;
    rst_n = 1'b0;
    #200.0;
    @(posedge smp_clk);
    #10.0;
    rst_n = 1'b1;
    @(posedge smp_clk);
    #1.0;
    frame_line = start_line;
    start_play(start_line, stop_line, 1'b1);
    wait_play_done();
    frame_line = -1;
    wait_cycles(3000);
    spi_expect(REG_PAIRS, 16'h0000, "PAIRS after a pair whose only frame came at the second edge");
    spi_expect(REG_SINGLES, 16'h0000, "SINGLES after a pair whose only frame came at the second edge");
    expect_pairs(start_line, stop_line);
    start_play(start_line, stop_line, 1'b0);
    drain(200000.0);
    check_pairs();
  endtask

  // Reset sweep. rst_n falls for exactly 200 ns in each core cycle of two
  // transfers between clocks: a sample from the smp_clk pad register to
  // its pop on the core side, and the BIST start toggle from its TCK edge
  // to the engine's start. Every point is followed by SPI reads from the
  // first core cycle after the release and by a case pair that must
  // decode, and the BIST points by a BIST run.
  localparam int FIFO_POSITIONS = 8;
  localparam int BIST_POSITIONS = 6;
  localparam logic [15:0] SWEEP_THRESHOLD = 16'h0033;

  realtime clk_rise_time = 0;
  int sweep_start_line = 0;
  int sweep_stop_line = 0;

  always @(posedge clk) clk_rise_time = $realtime;

  // The shortest case pair, replayed in its own beam with the other
  // beams at zero.
  int sweep_pair = -1;

  task automatic choose_sweep_pair();
    for (int p = 0; p < n_pairs; p++) begin
      if (pair_flag[p] == 0 && (sweep_pair < 0
          || pair_b_end_line[p] - pair_a_line[p] < pair_b_end_line[sweep_pair] - pair_a_line[sweep_pair])) begin
        sweep_pair = p;
      end
    end
    if (sweep_pair < 0) begin
      fail({"case ", case_name, " has no pair to replay"});
      finish_run();
    end
    sweep_start_line = pair_a_line[sweep_pair] - pair_a_line[sweep_pair] % 4;
    sweep_stop_line = (pair_b_end_line[sweep_pair] + 4) / 4 * 4;
    note($sformatf("sweep pair %0d, lines %0d to %0d", sweep_pair, sweep_start_line, sweep_stop_line));
  endtask

  task automatic replay_sweep_pair();
    forget_pairs();
    pair_need[sweep_pair] = NEED_REQUIRED;
    only_beam = pair_beam[sweep_pair];
    start_play(sweep_start_line, sweep_stop_line, 1'b1);
    drain(200000.0);
    only_beam = -1;
    check_pairs();
  endtask

  // Exactly 200 ns of rst_n from the given time. Inside it spi_cs_n falls
  // and SCLK pulses once, and spi_miso must float throughout.
  task automatic sweep_reset(input realtime fall_time, input string point);
    int started;
    pin_e state;
    #(fall_time - $realtime);
    rst_n = 1'b0;
    started = records_started;
    #20.0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < 3; i++) begin
      #40.0;
      probe_miso(state);
      if (state != PIN_FLOAT) fail($sformatf("%s: spi_miso driven during rst_n", point));
      spi_sclk = ~spi_sclk;
    end
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_cs_rise_time = $realtime;
    #(200.0 - ($realtime - fall_time));
    rst_n = 1'b1;
    if (records_started != started) fail($sformatf("%s: a record started during rst_n", point));
  endtask

  // halfway through the first core cycle after the release
  task automatic sweep_reads(input string point);
    #((clk_rise_time + clk_period - $realtime) / 2.0);
    spi_expect(REG_THRESHOLD, THRESHOLD_RESET, {point, ": first read after rst_n"});
    spi_expect(REG_PAIRS, 16'h0000, {point, ": PAIRS after rst_n"});
    spi_expect(REG_STATUS, 16'h0000, {point, ": STATUS after rst_n"});
  endtask

  // The sample captured at smp_clk edge E1 is written to the FIFO at the
  // next edge E2, its Gray pointer reaches the core's two synchronizer
  // stages at the first and second clk edges after E2, and it is popped at
  // the third. With smp_clk edges 3 ns after clk edges, E1 lies in core
  // cycle 0 and E2 in cycle 3, the stages take the pointer at the edges
  // that start cycles 4 and 5, and the pop is at the edge that starts
  // cycle 6. Position j puts the fall 6 ns into core cycle j.
  task automatic sweep_fifo();
    realtime capture;
    string point;

    // smp_clk restarted so that its rising edges come 3 ns after clk's
    smp_run = 1'b0;
    #(2.0 * smp_period);
    @(posedge clk);
    #(3.0 + clk_period / 2.0);
    smp_run = 1'b1;
    repeat (8) @(posedge smp_clk);

    for (int j = -1; j < FIFO_POSITIONS; j++) begin
      point = $sformatf("FIFO position %0d", j);
      spi_write(REG_THRESHOLD, SWEEP_THRESHOLD);

      // an edge that takes smp_frame, then the frame edge after it
      do @(posedge smp_clk); while (smp_frame !== 1'b1);
      if ($realtime - clk_rise_time < 2.9 || $realtime - clk_rise_time > 3.1) begin
        fail($sformatf("%s: smp_clk edge %0.3f ns after clk", point, $realtime - clk_rise_time));
      end
      capture = $realtime + 4.0 * smp_period;
      note($sformatf("%s: frame taken at %0.3f ns, rst_n falls at %0.3f ns", point, capture, capture + 3.0 + j * clk_period));
      sweep_reset(capture + 3.0 + j * clk_period, point);
      sweep_reads(point);
      replay_sweep_pair();
    end
    sweep_fifo_full();
  endtask

  // The FIFO's pointers are 4 bits wide and reset to 0, and the write side
  // sees the FIFO full when its pointer is 8 ahead of the synchronized read
  // pointer. rst_n falls 16 times, each time with the FIFO drained after
  // exactly 16m + 5 writes since the last release. A read pointer that kept
  // its 5 fails the first reset, because the core pops 4 reset entries
  // before the third smp_clk edge samples the pointer, and the second write
  // after the release then sees 9 and a full FIFO. A kept write pointer
  // also carries the writes from before every earlier release, so it moves
  // by 5 at each reset and reaches 8 within the 16, where the first write
  // after the release finds the FIFO full.
  //
  // The capture writes at every smp_clk edge after the one that took the
  // first frame, and the last write is popped at the third clk edge after
  // it, 3 ns before the next smp_clk edge. rst_n falls 1.5 ns after that
  // clk edge. The idle bus restarts its frames so that the third smp_clk
  // edge after the release takes one, because a later first write would
  // find the read pointer already moving.
  localparam int FULL_RESETS = 16;
  localparam int FULL_REMAINDER = 5;

  task automatic sweep_fifo_full();
    realtime write_time;
    realtime fall_time;
    int writes;
    string point;

    for (int k = 0; k < FULL_RESETS; k++) begin
      point = $sformatf("FIFO full point, reset %0d", k);
      spi_write(REG_THRESHOLD, SWEEP_THRESHOLD);
      do begin
        @(posedge smp_clk);
        write_time = $realtime;
        #0.5;
        writes = smp_edges - frame_edge;
      end while (!count_started || writes < 16 || writes % 16 != FULL_REMAINDER);
      if (write_time - clk_rise_time < 2.9 || write_time - clk_rise_time > 3.1) begin
        fail($sformatf("%s: smp_clk edge %0.3f ns after clk", point, write_time - clk_rise_time));
      end
      fall_time = write_time - 3.0 + 3.0 * clk_period + 1.5;
      note($sformatf("%s: %0d writes since the release, rst_n falls at %0.3f ns", point, writes, fall_time));

      // frame driven after the second edge of the release
      fork
        begin
          #(write_time + 10.0 * smp_period - 10.0 - $realtime);
          bus_slot = 0;
        end
      join_none
      sweep_reset(fall_time, point);
      sweep_reads(point);
      if (frame_edge != 3) fail($sformatf("%s: first frame taken at smp_clk edge %0d of the release", point, frame_edge));
    end

    point = "FIFO full point";
    replay_sweep_pair();
    spi_expect(REG_STATUS, 16'h0000, {point, ": STATUS after the replayed pair"});
  endtask

  // The TAP flips the start toggle on the falling TCK edge after
  // Update-DR. The first clk edge after it loads the synchronizer, the
  // second gives the engine the new level and the third moves it out of
  // IDLE. Position j puts the fall 0.5 ns after the toggle plus j cycles,
  // so at position -1 the Update-DR edge comes while rst_n holds the toggle.
  task automatic sweep_bist();
    logic [255:0] dout;
    logic ignored;
    realtime toggle_time;
    realtime phase;
    realtime started;
    real cycles;
    string point;

    tap_load(IR_MBIST);
    for (int j = -1; j < BIST_POSITIONS; j++) begin
      point = $sformatf("BIST position %0d", j);
      spi_write(REG_THRESHOLD, SWEEP_THRESHOLD);

      // TCK's phase against clk drifts 4 ps a TCK period. Wait while the
      // toggle would come within 0.5 ns of a clk edge.
      forever begin
        @(posedge jtag_tck);
        phase = $realtime + 6.5 * tck_period - clk_rise_time;
        phase = phase - $floor(phase / clk_period) * clk_period;
        if (phase > 0.5 && phase < clk_period - 0.5) break;
      end

      // MBIST scan with bit 0 set, then Run-Test/Idle at the toggle's edge
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_clock(1'b0, 1'b1, ignored);
      tap_clock(1'b1, 1'b0, ignored);
      tap_move(1'b1);
      toggle_time = $realtime + tck_period / 2.0;
      note($sformatf("%s: toggle at %0.3f ns, rst_n falls at %0.3f ns", point, toggle_time, toggle_time + 0.5 + j * clk_period));
      fork
        sweep_reset(toggle_time + 0.5 + j * clk_period, point);
        tap_move(1'b0);
      join

      // The start is lost or cut: nothing runs after the release
      sweep_reads(point);
      if (bist_done !== 1'b0) fail({point, ": bist_done high after rst_n"});
      wait_cycles(100);
      spi_expect(REG_STATUS, 16'h0000, {point, ": STATUS 100 cycles after rst_n"});
      tap_dr(2, '0, dout);
      if (dout[1:0] !== 2'b00) fail($sformatf("%s: MBIST register captured %02b after rst_n", point, dout[1:0]));

      // a following start works
      bist_window = 1'b1;
      tap_dr(2, 256'b01, dout);
      started = $realtime;
      fork
        wait (bist_done === 1'b1);
        wait_cycles(9000);
      join_any
      cycles = ($realtime - started) / clk_period;
      if (bist_done !== 1'b1) fail({point, ": BIST started after rst_n did not finish in 9,000 cycles"});
      else if (cycles < 4000.0 || cycles > 6600.0) fail($sformatf("%s: BIST after rst_n took %0.0f cycles", point, cycles));
      wait_cycles(10);
      bist_window = 1'b0;
      hold_end_time = $realtime;
      spi_expect(REG_STATUS, STATUS_BIST_DONE, {point, ": STATUS after a BIST run"});
      spi_expect(REG_BIST_FAIL, 16'h0000, {point, ": BIST_FAIL after a BIST run"});
      replay_sweep_pair();
    end
  endtask

  task automatic run_reset_sweep();
    choose_sweep_pair();
    pulse_pps();
    replay_sweep_pair();
    sweep_fifo();
    sweep_bist();
  endtask

  // the run
  logic setup_done = 1'b0;

  initial begin : main
    string default_case;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = random_state ^ (seed * 32'h9E3779B9);
    if (random_state == 0) random_state = 1;
    smp_period = 3.0 * clk_period;
    if (test_name == "ppm") smp_period = 3.0 * clk_period * (1.0 - 200.0e-6);

    case (test_name)
      "workload", "downlink", "jtag", "spi", "reset_minimum", "reset_sweep": default_case = "workload";
      "reset": default_case = "reset";
      "mbist_jtag", "mbist_spi": default_case = "bist_mid";
      "fullscale": default_case = "fullscale";
      "downlink_hold": default_case = "hold";
      default: default_case = "traffic";
    endcase
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case;
    note($sformatf("run %s, case %s, seed %0d, clk %0.4f ns, smp_clk %0.5f ns",
                   test_name, case_name, seed, clk_period, smp_period));

    load_case(case_name);
    play_lines = n_lines;
    if (test_name == "jtag" || test_name == "spi") play_lines = clean_stop(12000);
    case (test_name)
      "jtag", "downlink": watchdog_deadline = n_lines * smp_period + 3.0e6;
      "downlink_hold": watchdog_deadline = n_lines * smp_period + 9.0e6;
      "ppm": watchdog_deadline = 2 * n_lines * smp_period + 1.0e6;
      "reset_sweep": watchdog_deadline = 6.0e6;
      default: watchdog_deadline = n_lines * smp_period + 1.0e6;
    endcase
    power_on();
    setup_done = 1'b1;
  end

  // One process a run. Verilator turns each process, with every task that
  // it calls, into a single C++ function, and one process for all twelve
  // runs made a function that took half an hour to compile.
  initial begin : workload_run
    wait (setup_done);
    if (test_name == "workload") begin
      run_case(1'b1, 1'b0);
      finish_run();
    end
  end

  initial begin : ppm_run
    wait (setup_done);
    if (test_name == "ppm") begin
      run_ppm();
      finish_run();
    end
  end

  initial begin : fullscale_run
    wait (setup_done);
    if (test_name == "fullscale") begin
      run_case(1'b0, 1'b1);
      finish_run();
    end
  end

  initial begin : reset_run
    wait (setup_done);
    if (test_name == "reset") begin
      run_reset();
      finish_run();
    end
  end

  initial begin : downlink_hold_run
    wait (setup_done);
    if (test_name == "downlink_hold") begin
      run_downlink_hold();
      finish_run();
    end
  end

  initial begin : downlink_run
    wait (setup_done);
    if (test_name == "downlink") begin
      run_downlink();
      finish_run();
    end
  end

  initial begin : spi_run
    wait (setup_done);
    if (test_name == "spi") begin
      run_spi();
      finish_run();
    end
  end

  initial begin : jtag_run
    wait (setup_done);
    if (test_name == "jtag") begin
      run_jtag();
      if (failures == 0) run_trst();
      finish_run();
    end
  end

  initial begin : mbist_jtag_run
    wait (setup_done);
    if (test_name == "mbist_jtag") begin
      run_mbist(1'b1);
      finish_run();
    end
  end

  initial begin : mbist_spi_run
    wait (setup_done);
    if (test_name == "mbist_spi") begin
      run_mbist(1'b0);
      finish_run();
    end
  end

  initial begin : reset_minimum_run
    wait (setup_done);
    if (test_name == "reset_minimum") begin
      run_reset_minimum();
      finish_run();
    end
  end

  initial begin : reset_sweep_run
    wait (setup_done);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin : unknown_run
    wait (setup_done);
    if (!(test_name inside {"workload", "ppm", "fullscale", "reset", "downlink_hold", "downlink", "spi",
                            "jtag", "mbist_jtag", "mbist_spi", "reset_minimum", "reset_sweep"})) begin
      fail({"unknown run ", test_name});
      finish_run();
    end
  end

endmodule
