// Register file and event counters of the host port.
// Read data is registered, so a read returns the value in the cycle after
// the address arrived. Counters saturate at 65,535, and a CONTROL.clear
// write wins over an increment in the same cycle.
module msd_regs
  import msd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // register bus
  input  logic               reg_read,
  input  logic               reg_write,
  input  logic [6:0]         reg_addr,
  input  logic [15:0]        reg_wdata,
  output logic [15:0]        reg_rdata,

  // count pulses
  input  logic               pair_found,
  input  logic               single_found,
  input  logic [LANES:0]     drop,
  input  logic               record_sent,
  input  logic [1:0]         crc_ok,

  // status
  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic               bist_running,
  input  logic               fifo_overflow,
  input  logic [MACROS-1:0]  bist_fail_map,
  input  logic [15:0]        second,

  // control
  output logic               enable,
  output logic [7:0]         threshold,
  output logic               bist_start
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONFIG = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h04;
  localparam logic [6:0] ADDR_PAIRS = 7'h05;
  localparam logic [6:0] ADDR_SINGLES = 7'h06;
  localparam logic [6:0] ADDR_DROPS = 7'h07;
  localparam logic [6:0] ADDR_RECORDS = 7'h08;
  localparam logic [6:0] ADDR_CRC_OK = 7'h09;
  localparam logic [6:0] ADDR_SECONDS = 7'h0A;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h0B;

  localparam logic [15:0] CONFIG_VALUE = {REVISION, 4'd0, 4'(LANES)};
  localparam int QUEUE_FAIL = MACROS - 1;

  localparam int COUNT_PAIRS = 0;
  localparam int COUNT_SINGLES = 1;
  localparam int COUNT_DROPS = 2;
  localparam int COUNT_RECORDS = 3;
  localparam int COUNT_CRC_OK = 4;
  localparam int COUNTERS = 5;

  logic control_write;
  logic clear;
  logic [15:0] counter [COUNTERS];
  logic [2:0] increment [COUNTERS];
  logic [2:0] drop_count;
  logic [2:0] crc_count;
  logic [15:0] bist_fail_value;

  assign control_write = reg_write && reg_addr == ADDR_CONTROL;
  assign clear = control_write && reg_wdata[2];

  // CONTROL and THRESHOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      threshold <= THRESHOLD_RESET;
      bist_start <= 1'b0;
    end else begin
      bist_start <= control_write && reg_wdata[1];
      if (control_write) begin
        enable <= reg_wdata[0];
      end
      if (reg_write && reg_addr == ADDR_THRESHOLD) begin
        threshold <= reg_wdata[7:0];
      end
    end
  end

  // Event counters, saturating
  always_comb begin
    drop_count = '0;
    for (int i = 0; i <= LANES; i++) begin
      drop_count = drop_count + 3'(drop[i]);
    end
  end

  assign crc_count = 3'(crc_ok[0]) + 3'(crc_ok[1]);

  assign increment[COUNT_PAIRS] = 3'(pair_found);
  assign increment[COUNT_SINGLES] = 3'(single_found);
  assign increment[COUNT_DROPS] = drop_count;
  assign increment[COUNT_RECORDS] = 3'(record_sent);
  assign increment[COUNT_CRC_OK] = crc_count;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter[c]} + {14'd0, increment[c]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (clear) begin
        counter[c] <= '0;
      end else if (sum[16]) begin
        counter[c] <= 16'hFFFF;
      end else begin
        counter[c] <= sum[15:0];
      end
    end
  end

  // BIST_FAIL: ring banks in 7:0, decision memories from bit 8, queue in 15
  assign bist_fail_value = {bist_fail_map[QUEUE_FAIL], {(7 - LANES){1'b0}}, bist_fail_map[7 + LANES:0]};

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read) begin
      case (reg_addr)
        ADDR_ID:        reg_rdata <= PART_ID;
        ADDR_CONFIG:    reg_rdata <= CONFIG_VALUE;
        ADDR_CONTROL:   reg_rdata <= {15'd0, enable};
        ADDR_STATUS:    reg_rdata <= {12'd0, fifo_overflow, bist_running, bist_fail, bist_done};
        ADDR_THRESHOLD: reg_rdata <= {8'd0, threshold};
        ADDR_PAIRS:     reg_rdata <= counter[COUNT_PAIRS];
        ADDR_SINGLES:   reg_rdata <= counter[COUNT_SINGLES];
        ADDR_DROPS:     reg_rdata <= counter[COUNT_DROPS];
        ADDR_RECORDS:   reg_rdata <= counter[COUNT_RECORDS];
        ADDR_CRC_OK:    reg_rdata <= counter[COUNT_CRC_OK];
        ADDR_SECONDS:   reg_rdata <= second;
        ADDR_BIST_FAIL: reg_rdata <= bist_fail_value;
        default:        reg_rdata <= '0;
      endcase
    end
  end

endmodule
