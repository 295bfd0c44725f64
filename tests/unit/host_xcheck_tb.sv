// Four-state check: no output of the host and reply units is unknown in or after reset
`timescale 1ns / 1ps

module host_xcheck_tb;

  import msd_pkg::*;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;
  logic dp_rst_n;

  logic spi_miso;
  logic spi_miso_oe;
  logic reg_read;
  logic reg_write;
  logic [6:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [15:0] second;
  logic [23:0] tick;
  logic enable;
  logic [7:0] threshold;
  logic bist_start;
  logic rec_space;
  logic head_valid;
  logic [159:0] head_data;
  logic head_pop;
  logic [7:0] rpl_data;
  logic rpl_valid;
  logic rpl_clk;
  logic record_sent;
  logic bist_fail;

  int errors = 0;

  always #4.1665 clk = ~clk;

  msd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_n <= 1'b0;
    end else begin
      dp_rst_n <= 1'b1;
    end
  end

  msd_spi u_spi (
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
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
    .pair_found    (1'b0),
    .single_found  (1'b0),
    .drop          ('0),
    .record_sent   (record_sent),
    .crc_ok        (2'b00),
    .bist_done     (1'b0),
    .bist_fail     (bist_fail),
    .bist_running  (1'b0),
    .fifo_overflow (1'b0),
    .bist_fail_map ('0),
    .second        (second),
    .enable        (enable),
    .threshold     (threshold),
    .bist_start    (bist_start)
  );

  msd_pps u_pps (
    .clk    (clk),
    .rst_n  (rst_n),
    .pps    (1'b0),
    .second (second),
    .tick   (tick)
  );

  msd_reply_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_rst_n   (dp_rst_n),
    .rec_push   (1'b0),
    .rec_data   ('0),
    .rec_space  (rec_space),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .bist_en    (1'b0),
    .bist_op    (1'b0),
    .bist_write (1'b0),
    .bist_addr  (9'd0),
    .bist_value (1'b0),
    .bist_check (1'b0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail)
  );

  msd_reply_out u_out (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .downlink_ready (1'b1),
    .rpl_data       (rpl_data),
    .rpl_valid      (rpl_valid),
    .rpl_clk        (rpl_clk),
    .record_sent    (record_sent)
  );

  task automatic check_outputs(input string when);
    logic [63:0] controls;
    controls = {spi_miso, spi_miso_oe, reg_read, reg_write, enable, threshold, bist_start, rec_space,
                head_valid, head_pop, rpl_data, rpl_valid, rpl_clk, record_sent, bist_fail, second[7:0],
                tick[15:0]};
    if ($isunknown(controls)) begin
      errors++;
      $display("FAIL %0t: unknown output %s: %b", $realtime, when, controls);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(200.0);
    check_outputs("at the end of a 200 ns reset");
    rst_pin_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      check_outputs("after reset");
    end
    if (errors == 0) begin
      $display("XCHECK TB PASS");
    end else begin
      $display("XCHECK TB FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
