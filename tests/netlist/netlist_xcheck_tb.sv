`timescale 1ns/1ps
// Four-state reset check of the padded chip, on RTL or a netlist
module netlist_xcheck_tb;

  logic       clk;
  logic       smp_clk;
  logic       jtag_tck;
  logic       rst_n;
  logic       jtag_trst_n;
  logic [7:0] smp_data;
  logic       smp_frame;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       pps;
  logic       downlink_ready;
  logic       jtag_tms;
  logic       jtag_tdi;
  logic       test_mode;
  logic       scan_en;

  wire [7:0] rpl_data;
  wire       rpl_valid;
  wire       rpl_clk;
  wire       spi_miso;
  wire       jtag_tdo;
  wire       bist_done;

  nkongsamba dut (.*);

  // all X, then the resets
  localparam real CLK_PERIOD = 8.333;
  localparam real SMP_PERIOD = 25.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real SCLK_HALF = 100.0;
  localparam int CHECK_CYCLES = 1200;

  bit clocks_on = 1'b0;

  initial begin
    {clk, smp_clk, jtag_tck, rst_n, jtag_trst_n} = 'x;
    {smp_data, smp_frame, spi_sclk, spi_cs_n, spi_mosi, pps, downlink_ready} = 'x;
    {jtag_tms, jtag_tdi, test_mode, scan_en} = 'x;
    #20.0;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    pps = 1'b0;
    downlink_ready = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    clk = 1'b0;
    smp_clk = 1'b0;
    jtag_tck = 1'b0;
    clocks_on = 1'b1;
  end

  always begin
    wait (clocks_on);
    #(CLK_PERIOD / 2.0) clk = !clk;
  end

  always begin
    wait (clocks_on);
    #(SMP_PERIOD / 2.0) smp_clk = !smp_clk;
  end

  always begin
    wait (clocks_on);
    #(TCK_PERIOD / 2.0) jtag_tck = !jtag_tck;
  end

  // sample bus, beam 0 marked
  int unsigned beam = 0;

  always @(negedge smp_clk) begin
    if (clocks_on) begin
      smp_frame <= (beam == 0);
      smp_data <= 8'(beam * 37 + 5);
      beam <= (beam + 1) % 4;
    end
  end

  // known-value checks
  wire [7:0] core_rpl_data = {dut.u_pad_rpl_data_7.c2p, dut.u_pad_rpl_data_6.c2p,
                              dut.u_pad_rpl_data_5.c2p, dut.u_pad_rpl_data_4.c2p,
                              dut.u_pad_rpl_data_3.c2p, dut.u_pad_rpl_data_2.c2p,
                              dut.u_pad_rpl_data_1.c2p, dut.u_pad_rpl_data_0.c2p};

  int errors = 0;
  int checks = 0;

  task automatic check_known(input string name, input logic value, input bit may_float);
    checks++;
    if (value === 1'bx || (!may_float && value === 1'bz)) begin
      errors++;
      if (errors <= 12) $display("XCHECK %0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  task automatic check_pins();
    // core side of every output pad
    for (int i = 0; i < 8; i++) begin
      check_known($sformatf("rpl_data[%0d] pad input", i), core_rpl_data[i], 1'b0);
    end
    check_known("rpl_valid pad input", dut.u_pad_rpl_valid.c2p, 1'b0);
    check_known("rpl_clk pad input", dut.u_pad_rpl_clk.c2p, 1'b0);
    check_known("bist_done pad input", dut.u_pad_bist_done.c2p, 1'b0);
    check_known("spi_miso pad input", dut.u_pad_spi_miso.c2p, 1'b0);
    check_known("spi_miso pad enable", dut.u_pad_spi_miso.c2p_en, 1'b0);
    check_known("jtag_tdo pad input", dut.u_pad_jtag_tdo.c2p, 1'b0);
    check_known("jtag_tdo pad enable", dut.u_pad_jtag_tdo.c2p_en, 1'b0);

    // chip pins: the two tri-state pins may float
    for (int i = 0; i < 8; i++) begin
      check_known($sformatf("rpl_data[%0d]", i), rpl_data[i], 1'b0);
    end
    check_known("rpl_valid", rpl_valid, 1'b0);
    check_known("rpl_clk", rpl_clk, 1'b0);
    check_known("bist_done", bist_done, 1'b0);
    check_known("spi_miso", spi_miso, 1'b1);
    check_known("jtag_tdo", jtag_tdo, 1'b1);
  endtask

  // TAP: Test-Logic-Reset to Shift-DR, where IDCODE is selected, and 32 bits out
  logic [31:0] idcode = '0;

  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
  endtask

  task automatic read_idcode();
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_step((i == 31), 1'b0);
      @(posedge jtag_tck);
      idcode[i] = jtag_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b1);
  endtask

  // SPI: one read frame of register 0x00
  logic [15:0] spi_value = '0;

  task automatic read_id();
    logic [23:0] frame;
    frame = 24'h00_0000;
    spi_cs_n = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      if (i < 16) spi_value[i] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
  endtask

  realtime check_start;

  initial begin
    #220.0;
    jtag_trst_n = 1'b1;
    #100.0;
    rst_n = 1'b1;

    // five core cycles for the reset synchronizers and the output stage
    repeat (6) @(posedge clk);
    check_start = $realtime;

    fork
      begin
        repeat (CHECK_CYCLES) begin
          @(negedge clk);
          check_pins();
        end
      end
      begin
        repeat (20) @(posedge clk);
        read_idcode();
      end
      begin
        repeat (40) @(posedge clk);
        read_id();
      end
    join

    checks += 2;
    if (idcode !== 32'h14D53001) begin
      errors++;
      $display("XCHECK IDCODE read as %h", idcode);
    end
    if (spi_value !== 16'h4D53) begin
      errors++;
      $display("XCHECK register ID read as %h", spi_value);
    end
    $display("netlist_xcheck: %0d core cycles checked from %0.3f ns", CHECK_CYCLES, check_start);
    $display("netlist_xcheck: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
