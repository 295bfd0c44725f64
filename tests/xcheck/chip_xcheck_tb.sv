// Four-state check of the padded chip: no control output is unknown once
// rst_n has been low for its minimum time and the domains have left reset.
`timescale 1ns/1ps
module chip_xcheck_tb;

  logic       clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       jtag_trst_n = 1'b0;
  logic [7:0] smp_data = 8'd0;
  logic       smp_frame = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       pps = 1'b0;
  logic       downlink_ready = 1'b1;
  logic       jtag_tms = 1'b1;
  logic       jtag_tdi = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;

  wire [7:0] rpl_data;
  wire       rpl_valid;
  wire       rpl_clk;
  wire       spi_miso;
  wire       jtag_tdo;
  wire       bist_done;

  nkongsamba dut (.*);

  always #4.1665 clk = !clk;
  always #12.5 smp_clk = !smp_clk;
  always #50.0 jtag_tck = !jtag_tck;

  // sample bus, beam 0 marked
  int unsigned beam = 0;
  always @(negedge smp_clk) begin
    smp_frame <= (beam == 0);
    smp_data <= 8'(beam * 7);
    beam <= (beam + 1) % 4;
  end

  int errors = 0;
  int checks = 0;

  task automatic check_known(input string name, input logic [7:0] value, input bit may_float);
    checks++;
    for (int i = 0; i < 8; i++) begin
      if (value[i] === 1'bx || (!may_float && value[i] === 1'bz)) begin
        errors++;
        if (errors <= 10) $display("XCHECK %0t: %s bit %0d is %b", $realtime, name, i, value[i]);
      end
    end
  endtask

  initial begin
    #200.0;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    // five core cycles for the reset synchronizers and the output stage
    repeat (6) @(posedge clk);

    // every core cycle for 2 us, with the reply bus, BIST flag, SPI and TAP pins
    repeat (240) begin
      @(negedge clk);
      check_known("rpl_data", rpl_data, 1'b0);
      check_known("rpl_valid", {7'd0, rpl_valid}, 1'b0);
      check_known("rpl_clk", {7'd0, rpl_clk}, 1'b0);
      check_known("bist_done", {7'd0, bist_done}, 1'b0);
      check_known("spi_miso", {7'd0, spi_miso}, 1'b1);
      check_known("jtag_tdo", {7'd0, jtag_tdo}, 1'b1);
    end

    if (errors == 0) begin
      $display("chip_xcheck: %0d passed, 0 failed", checks);
    end else begin
      $display("chip_xcheck: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
