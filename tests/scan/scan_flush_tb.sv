// Scan flush of the chip netlist: every chain must return what it takes, exactly its length later
`timescale 1ns/1ps
module scan_flush_tb;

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
  logic       downlink_ready = 1'b0;
  logic       jtag_tms = 1'b1;
  logic       jtag_tdi = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;

  wire [7:0] rpl_data;
  wire       rpl_valid;
  wire       rpl_clk;
  wire       spi_miso;
  wire       jtag_tdo;
  wire       bist_done;

  nkongsamba dut (.*);

  // shift clock, 25 MHz
  always #20.0 clk = !clk;

  localparam int CHAINS = 4;
  localparam int TAIL = 64;

  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles = 0;
  int wrong = 0;
  int back;

  // The first pass of a chain's length shifts 0011 repeated. A single one
  // follows at a different cycle in each chain, so a wrong length or two
  // swapped chains move it.
  function automatic logic scan_bit(input int chain, input int cycle);
    if (cycle < length[chain]) begin
      return logic'((cycle % 4) >= 2);
    end
    return logic'(cycle == length[chain] + 8 + 4 * chain);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), back) || back < 1) begin
        $display("scan_flush: FAIL, no length for chain %0d", chain);
        $finish;
      end
      length[chain] = back;
      if (length[chain] + TAIL > cycles) begin
        cycles = length[chain] + TAIL;
      end
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // The TAP stays in reset, so the boundary cells pass the pads through.
    #100.0;
    rst_n = 1'b1;

    // Each cycle the outputs are read just before a rising edge, and the
    // next inputs are set at the same time.
    @(negedge clk);
    for (int cycle = 0; cycle < 2 * cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        back = cycle - length[chain];
        if (back >= 0 && back < length[chain] + TAIL) begin
          checked[chain]++;
          if (rpl_data[chain] !== scan_bit(chain, back)) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("scan_flush: chain %0d cycle %0d: rpl_data is %b, expected %b", chain, cycle,
                       rpl_data[chain], scan_bit(chain, back));
            end
          end
        end
        smp_data[chain] = scan_bit(chain, cycle);
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d, length %0d: %0d bits checked, %0d wrong", chain, length[chain],
               checked[chain], errors[chain]);
      wrong += errors[chain];
      if (checked[chain] != length[chain] + TAIL) begin
        wrong++;
      end
    end
    if (wrong == 0) begin
      $display("scan_flush: pass");
    end else begin
      $display("scan_flush: FAIL");
    end
    $finish;
  end

endmodule
