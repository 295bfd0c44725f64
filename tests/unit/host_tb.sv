// Unit bench of the host port and time base: msd_spi, msd_regs, msd_pps
`timescale 1ns / 1ps

module host_tb;

  import msd_pkg::*;

  localparam real CLK_HALF = 4.1665;
  localparam real SCLK_HALF = 50.0;
  localparam real CS_GAP = 100.0;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_oe;
  logic pps = 1'b0;

  logic reg_read;
  logic reg_write;
  logic [6:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  logic pair_found = 1'b0;
  logic single_found = 1'b0;
  logic [LANES:0] drop = '0;
  logic record_sent = 1'b0;
  logic [1:0] crc_ok = '0;
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  logic bist_running = 1'b0;
  logic fifo_overflow = 1'b0;
  logic [MACROS-1:0] bist_fail_map = '0;
  logic [15:0] second;
  logic [23:0] tick;
  logic enable;
  logic [7:0] threshold;
  logic bist_start;

  int errors = 0;
  int bist_start_pulses = 0;
  realtime miso_changed = 0.0;
  logic frame_clean = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  msd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  msd_spi u_spi (
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .reg_read    (reg_read),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  msd_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_read      (reg_read),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .pair_found    (pair_found),
    .single_found  (single_found),
    .drop          (drop),
    .record_sent   (record_sent),
    .crc_ok        (crc_ok),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_running  (bist_running),
    .fifo_overflow (fifo_overflow),
    .bist_fail_map (bist_fail_map),
    .second        (second),
    .enable        (enable),
    .threshold     (threshold),
    .bist_start    (bist_start)
  );

  msd_pps u_pps (
    .clk    (clk),
    .rst_n  (rst_n),
    .pps    (pps),
    .second (second),
    .tick   (tick)
  );

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // MISO pad rules: released whenever CS is high, changed only while
  // SCLK is low, and settled 10 ns before each rising edge
  always @(spi_cs_n or spi_miso_oe) begin
    #0.001;
    if (spi_cs_n) begin
      check(!spi_miso_oe, "spi_miso driven while spi_cs_n is high");
    end
  end

  always @(spi_miso) begin
    if (spi_miso_oe) begin
      check(!spi_sclk, "spi_miso changed while SCLK is high");
      miso_changed = $realtime;
    end
  end

  // Frames that see a reset may leave MISO released
  always @(negedge spi_cs_n or negedge rst_pin_n) begin
    frame_clean = rst_pin_n && rst_n;
  end

  always @(posedge spi_sclk) begin
    if (!spi_cs_n && frame_clean) begin
      check(spi_miso_oe, "spi_miso not driven at an SCLK rising edge");
      check($realtime - miso_changed >= 10.0, "spi_miso settled less than 10 ns before SCLK rose");
    end
  end

  always @(posedge clk) begin
    if (bist_start) begin
      bist_start_pulses++;
    end
  end

  // SPI master, mode 0, 10 MHz. Bits leave from the top of the word.
  task automatic spi_frame(input int bits, input logic [31:0] out_word, output logic [31:0] in_word,
                           input real cs_hold);
    in_word = '0;
    spi_cs_n = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = out_word[i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      in_word = {in_word[30:0], spi_miso_oe ? spi_miso : 1'bx};
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(cs_hold);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_GAP);
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
    logic [31:0] unused;
    spi_frame(24, {8'd0, 1'b1, addr, data}, unused, SCLK_HALF);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
    logic [31:0] word;
    spi_frame(24, {8'd0, 1'b0, addr, 16'd0}, word, SCLK_HALF);
    check(word[23:16] == 8'd0, $sformatf("MISO not low during the header of a read of 0x%02h", addr));
    data = word[15:0];
  endtask

  task automatic expect_read(input logic [6:0] addr, input logic [15:0] value, input string what);
    logic [15:0] data;
    spi_read(addr, data);
    check(data === value, $sformatf("%s: read 0x%02h gave 0x%04h, expected 0x%04h", what, addr, data, value));
  endtask

  task automatic pulse_cycles(input int cycles, ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    repeat (cycles) @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic section(input string name);
    $display("-- %0t: %s", $realtime, name);
    $fflush();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(20ms);
    $display("HOST TB FAIL: watchdog");
    $fatal(1);
  end

  task automatic reset_chip(input real low_time);
    rst_pin_n = 1'b0;
    #(low_time);
    rst_pin_n = 1'b1;
  endtask

  logic [15:0] reset_values [12];
  logic [15:0] data;
  logic [31:0] word;
  int last_tick_cycle;
  int cycle;
  int gaps_bad;

  always @(posedge clk) cycle++;

  initial begin
    reset_values[0] = 16'h4D53;
    reset_values[1] = {REVISION, 4'd0, 4'(LANES)};
    reset_values[2] = 16'h0001;
    reset_values[3] = 16'h0000;
    reset_values[4] = 16'h0028;
    for (int i = 5; i < 12; i++) begin
      reset_values[i] = 16'h0000;
    end

    section("reset values, with the first frame in the first core cycle after reset");
    #(37.0);
    reset_chip(200.0);
    @(posedge clk);
    #(1.0);
    expect_read(7'h00, 16'h4D53, "first frame after reset");
    check(reset_values[1] == {8'h01, 8'(LANES)}, "CONFIG reset value shows LANES");
    for (int a = 0; a < 12; a++) begin
      expect_read(7'(a), reset_values[a], "reset value");
    end
    check(enable === 1'b1 && threshold === 8'd40, "control outputs at reset");

    section("a write in the first core cycle after reset");
    reset_chip(200.0);
    @(posedge clk);
    #(0.5);
    spi_write(7'h04, 16'h00A5);
    expect_read(7'h04, 16'h00A5, "write in the first cycle after reset");

    section("first SCLK edge 50 ns after rst_n rises");
    for (int k = 0; k < 6; k++) begin
      rst_pin_n = 1'b0;
      #(200.0 + 1.37 * k);
      rst_pin_n = 1'b1;
      spi_write(7'h04, {8'd0, 8'(k + 1)});
      expect_read(7'h04, {8'd0, 8'(k + 1)}, "frame with CS falling as rst_n rises");
    end

    section("writes and read-back of the RW registers");
    spi_write(7'h04, 16'hFF37);
    expect_read(7'h04, 16'h0037, "THRESHOLD keeps bits 7:0");
    check(threshold == 8'h37, "threshold output after write");
    spi_write(7'h04, 16'h0000);
    expect_read(7'h04, 16'h0000, "THRESHOLD 0 reads back as 0");
    check(threshold == 8'h00, "threshold output 0");
    spi_write(7'h02, 16'h0000);
    expect_read(7'h02, 16'h0000, "CONTROL.enable cleared");
    check(enable == 1'b0, "enable output low");
    spi_write(7'h02, 16'hFFF9);
    expect_read(7'h02, 16'h0001, "CONTROL.enable set, other bits read 0");
    check(enable == 1'b1, "enable output high");

    section("bist_start pulses once for one cycle and reads 0");
    bist_start_pulses = 0;
    spi_write(7'h02, 16'h0003);
    check(bist_start_pulses == 1, $sformatf("bist_start pulsed %0d cycles", bist_start_pulses));
    expect_read(7'h02, 16'h0001, "CONTROL.bist_start reads 0");
    spi_write(7'h02, 16'h0001);
    check(bist_start_pulses == 1, "bist_start without bit 1 set");

    section("read-only registers ignore writes, unlisted addresses read 0");
    for (int a = 0; a < 12; a++) begin
      if (a != 2 && a != 4) begin
        spi_write(7'(a), 16'h5AA5);
        expect_read(7'(a), reset_values[a], "read-only after write");
      end
    end
    for (int a = 12; a < 128; a += 13) begin
      spi_write(7'(a), 16'hFFFF);
      expect_read(7'(a), 16'h0000, "unlisted address");
    end
    expect_read(7'h7F, 16'h0000, "address 0x7F");
    expect_read(7'h04, 16'h0000, "THRESHOLD unchanged by unlisted writes");
    expect_read(7'h02, 16'h0001, "CONTROL unchanged by unlisted writes");

    section("short and long frames are ignored");
    spi_write(7'h04, 16'h0011);
    spi_frame(23, {9'd0, 1'b1, 7'h04, 15'h0044}, word, SCLK_HALF);
    expect_read(7'h04, 16'h0011, "23-bit write ignored");
    spi_frame(25, {7'd0, 1'b1, 7'h04, 16'h0055, 1'b0}, word, SCLK_HALF);
    expect_read(7'h04, 16'h0011, "25-bit write ignored");
    spi_frame(32, {1'b1, 7'h04, 16'h0066, 8'h00}, word, SCLK_HALF);
    expect_read(7'h04, 16'h0011, "32-bit write ignored");
    spi_frame(8, {24'd0, 1'b1, 7'h04}, word, SCLK_HALF);
    spi_frame(1, 32'd1, word, SCLK_HALF);
    spi_frame(0, 32'd0, word, SCLK_HALF);
    expect_read(7'h04, 16'h0011, "8, 1 and 0-bit frames ignored");
    spi_frame(25, {7'd0, 1'b0, 7'h00, 16'h0000, 1'b0}, word, SCLK_HALF);
    check(word[16:1] === 16'h4D53 && word[0] === 1'b0, "25-bit read still returns the data and then 0");
    spi_frame(24, {8'd0, 1'b1, 7'h04, 16'h0077}, word, 0.0);
    expect_read(7'h04, 16'h0077, "write with CS rising as SCLK falls");

    section("event counters, several pulses in one cycle");
    pulse_cycles(7, pair_found);
    pulse_cycles(9, single_found);
    @(negedge clk);
    drop = '1;
    repeat (10) @(negedge clk);
    drop = (LANES + 1)'(2);
    repeat (4) @(negedge clk);
    drop = '0;
    pulse_cycles(11, record_sent);
    @(negedge clk);
    crc_ok = 2'b11;
    repeat (5) @(negedge clk);
    crc_ok = 2'b10;
    repeat (3) @(negedge clk);
    crc_ok = '0;
    expect_read(7'h05, 16'd7, "PAIRS");
    expect_read(7'h06, 16'd9, "SINGLES");
    expect_read(7'h07, 16'(10 * (LANES + 1) + 4), "DROPS counts every source in a cycle");
    expect_read(7'h08, 16'd11, "RECORDS");
    expect_read(7'h09, 16'd13, "CRC_OK counts both bits");

    section("saturation at 65,535");
    pulse_cycles(65540, pair_found);
    @(negedge clk);
    drop = '1;
    repeat (66000 / (LANES + 1)) @(negedge clk);
    drop = '0;
    expect_read(7'h05, 16'hFFFF, "PAIRS saturates");
    expect_read(7'h07, 16'hFFFF, "DROPS saturates");

    section("clear wins over an increment in the same cycle");
    fork
      begin
        @(negedge clk);
        single_found = 1'b1;
        pair_found = 1'b1;
        crc_ok = 2'b11;
        spi_write(7'h02, 16'h0005);
        single_found = 1'b0;
        pair_found = 1'b0;
        crc_ok = '0;
      end
      begin
        @(posedge clk iff reg_write);
        @(negedge clk);
        check(u_regs.counter[1] == 16'd0 && u_regs.counter[0] == 16'd0 && u_regs.counter[4] == 16'd0,
              "clear in a cycle with increments leaves 0");
        @(negedge clk);
        check(u_regs.counter[1] == 16'd1 && u_regs.counter[4] == 16'd2, "counting resumes after clear");
      end
    join
    expect_read(7'h02, 16'h0001, "CONTROL.clear reads 0, enable kept");
    expect_read(7'h07, 16'h0000, "DROPS cleared");
    expect_read(7'h08, 16'h0000, "RECORDS cleared");

    section("STATUS and BIST_FAIL mapping");
    bist_done = 1'b1;
    expect_read(7'h03, 16'h0001, "STATUS.bist_done");
    bist_done = 1'b0;
    bist_fail = 1'b1;
    expect_read(7'h03, 16'h0002, "STATUS.bist_fail");
    bist_fail = 1'b0;
    bist_running = 1'b1;
    expect_read(7'h03, 16'h0004, "STATUS.bist_running");
    bist_running = 1'b0;
    fifo_overflow = 1'b1;
    expect_read(7'h03, 16'h0008, "STATUS.fifo_overflow");
    fifo_overflow = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      bist_fail_map = MACROS'(1) << m;
      expect_read(7'h0B, (m == MACROS - 1) ? 16'h8000 : 16'(1) << m, $sformatf("BIST_FAIL macro %0d", m));
    end
    bist_fail_map = '0;

    section("time base: 12 cycles a tick, PPS restarts the tick and adds a second");
    @(tick);
    gaps_bad = 0;
    last_tick_cycle = cycle;
    repeat (50) begin
      @(tick);
      if (cycle - last_tick_cycle != TICK_CYCLES) begin
        gaps_bad++;
      end
      last_tick_cycle = cycle;
    end
    check(gaps_bad == 0, "tick every 12 core cycles");
    for (int s = 1; s <= 3; s++) begin
      #(333.3);
      pps = 1'b1;
      #(100.0);
      pps = 1'b0;
      check(second == 16'(s), $sformatf("second after PPS %0d", s));
      check(tick <= 24'd1, "tick restarted by PPS");
    end
    expect_read(7'h0A, 16'd3, "SECONDS");

    section("tick wrap into the second count without PPS");
    @(negedge clk);
    force u_pps.tick = 24'(TICKS_PER_SECOND - 3);
    @(negedge clk);
    release u_pps.tick;
    repeat (3 * TICK_CYCLES + 2) @(negedge clk);
    check(second == 16'd4 && tick == 24'd0, $sformatf("tick wrap at 9,999,999: second %0d tick %0d", second, tick));

    section("a frame cut by reset is ignored, MISO released in reset");
    spi_write(7'h04, 16'h0033);
    fork
      spi_frame(24, {8'd0, 1'b1, 7'h04, 16'h0099}, word, SCLK_HALF);
      begin
        #(700.0);
        rst_pin_n = 1'b0;
        #(1.0);
        check(!spi_miso_oe, "MISO released at once by reset");
        #(400.0);
        check(!spi_miso_oe, "MISO high impedance in reset with CS low");
        rst_pin_n = 1'b1;
      end
    join
    expect_read(7'h04, 16'h0028, "frame cut by reset ignored");

    section("a frame held in reset is ignored");
    rst_pin_n = 1'b0;
    fork
      spi_frame(24, {8'd0, 1'b1, 7'h04, 16'h0012}, word, SCLK_HALF);
      begin
        #(2300.0);
        check(!spi_miso_oe, "MISO high impedance during a frame in reset");
        rst_pin_n = 1'b1;
      end
    join
    expect_read(7'h04, 16'h0028, "frame ending after reset ignored");

    section("frames at several phases against the core clock");
    for (int p = 0; p < 16; p++) begin
      #(0.37 * p);
      spi_write(7'h04, {8'd0, 8'(p * 17 + 3)});
      expect_read(7'h04, {8'd0, 8'(p * 17 + 3)}, "write at a shifted phase");
    end

    if (errors == 0) begin
      $display("HOST TB PASS");
    end else begin
      $display("HOST TB FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
