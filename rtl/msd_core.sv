// Nkongsamba-MSD core: clocks and resets, datapath, host port and memory BIST
module msd_core
  import msd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // scan
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // sample bus
  input  logic       smp_clk,
  input  logic [7:0] smp_data,
  input  logic       smp_frame,

  // reply bus
  output logic [7:0] rpl_data,
  output logic       rpl_valid,
  output logic       rpl_clk,

  // host and time base
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_oe,
  input  logic       pps,
  input  logic       downlink_ready,

  // memory BIST
  input  logic       bist_start_toggle,
  output logic       bist_done,
  output logic       bist_fail
);

  // The flow inserts the four chains between scan_in and scan_out and
  // connects their enables to scan_en, which also opens the clock gates.
  assign scan_out = 4'b0000;

  // clocks and resets
  logic core_rst_n;
  logic smp_clk_muxed;
  logic smp_rst_n;

  msd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  msd_clock_mux u_smp_clock_mux (
    .clk_func (smp_clk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (smp_clk_muxed)
  );

  msd_reset_sync u_smp_reset_sync (
    .clk       (smp_clk_muxed),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  // datapath reset
  // The register delays the BIST hold by one cycle, and the engine raises
  // the hold a cycle before its enable, which the wrappers delay by one more.
  // The datapath is thus in reset from one cycle before the macros' BIST
  // enable rises until one cycle after it falls.
  logic dp_hold;
  logic dp_rst_q;
  logic dp_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_rst_q <= 1'b0;
    end else begin
      dp_rst_q <= !dp_hold;
    end
  end

  assign dp_rst_n = test_mode ? core_rst_n : dp_rst_q;

  // BIST bus
  logic              bist_en;
  logic              bist_op;
  logic              bist_write;
  logic [8:0]        bist_addr;
  logic              bist_value;
  logic              bist_check;
  logic              bist_clear;
  logic [MACROS-1:0] bist_fail_flags;

  // capture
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
    .smp_clk       (smp_clk_muxed),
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

  // sample ring
  logic [2*LANES-1:0] rd_beam;
  logic [LANES-1:0]   rd_even_req;
  logic [9*LANES-1:0] rd_even_addr;
  logic [LANES-1:0]   rd_odd_req;
  logic [9*LANES-1:0] rd_odd_addr;
  logic [8*32-1:0]    bank_rdata;
  logic [7:0]         bank_rvalid;
  logic [8*9-1:0]     bank_raddr;

  msd_ring u_ring (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .bist_fail    (bist_fail_flags[7:0])
  );

  // time base
  logic [15:0] second;
  logic [23:0] tick;

  msd_pps u_pps (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .pps    (pps),
    .second (second),
    .tick   (tick)
  );

  // detector
  logic        enable;
  logic [7:0]  threshold;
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
    .scan_en             (scan_en),
    .sample_valid        (sample_valid),
    .sample_beam         (sample_beam),
    .sample_value        (sample_value),
    .sample_time         (sample_time),
    .enable              (enable),
    .threshold           (threshold),
    .stamp               ({second[7:0], tick}),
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

  // estimator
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
    .scan_en             (scan_en),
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

  // dispatcher
  logic [LANES-1:0]    lane_free;
  logic [LANES-1:0]    lane_reading;
  logic [2*LANES-1:0]  lane_beam;
  logic [LANES-1:0]    lane_start;
  logic [1:0]          job_beam;
  logic [15:0]         job_ta;
  logic [10:0]         job_d_lo;
  logic [7:0]          job_la;
  logic [7:0]          job_lb;
  logic [7:0]          job_lab;
  logic [31:0]         job_stamp;
  logic                dispatch_drop;

  msd_dispatch u_dispatch (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .est_valid    (est_valid),
    .est_wait     (est_wait),
    .est_beam     (est_beam),
    .est_ta       (est_ta),
    .est_d_lo     (est_d_lo),
    .est_la       (est_la),
    .est_lb       (est_lb),
    .est_lab      (est_lab),
    .est_stamp    (est_stamp),
    .level_valid  (level_valid),
    .level_beam   (level_beam),
    .level_is_ab  (level_is_ab),
    .level_value  (level_value),
    .ring_time    (ring_time),
    .lane_free    (lane_free),
    .lane_reading (lane_reading),
    .lane_beam    (lane_beam),
    .lane_start   (lane_start),
    .job_beam     (job_beam),
    .job_ta       (job_ta),
    .job_d_lo     (job_d_lo),
    .job_la       (job_la),
    .job_lb       (job_lb),
    .job_lab      (job_lab),
    .job_stamp    (job_stamp),
    .drop         (dispatch_drop)
  );

  // trellis lanes
  logic [LANES-1:0]     out_valid;
  logic [LANES-1:0]     out_ready;
  logic [LANES-1:0]     out_pass;
  logic [112*LANES-1:0] out_bits_a;
  logic [112*LANES-1:0] out_bits_b;
  logic [24*LANES-1:0]  out_syn_a;
  logic [24*LANES-1:0]  out_syn_b;
  logic [20*LANES-1:0]  out_metric;
  logic [2*LANES-1:0]   out_beam;
  logic [11*LANES-1:0]  out_d;
  logic [8*LANES-1:0]   out_la;
  logic [8*LANES-1:0]   out_lb;
  logic [32*LANES-1:0]  out_stamp;
  logic [LANES-1:0]     out_forget;
  logic [LANES-1:0]     lane_drop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    msd_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .dp_rst_n     (dp_rst_n),
      .start        (lane_start[lane]),
      .job_beam     (job_beam),
      .job_ta       (job_ta),
      .job_d_lo     (job_d_lo),
      .job_la       (job_la),
      .job_lb       (job_lb),
      .job_lab      (job_lab),
      .job_stamp    (job_stamp),
      .free         (lane_free[lane]),
      .reading      (lane_reading[lane]),
      .beam         (lane_beam[2*lane +: 2]),
      .ring_time    (ring_time),
      .rd_beam      (rd_beam[2*lane +: 2]),
      .rd_even_req  (rd_even_req[lane]),
      .rd_even_addr (rd_even_addr[9*lane +: 9]),
      .rd_odd_req   (rd_odd_req[lane]),
      .rd_odd_addr  (rd_odd_addr[9*lane +: 9]),
      .bank_rdata   (bank_rdata),
      .bank_rvalid  (bank_rvalid),
      .bank_raddr   (bank_raddr),
      .out_valid    (out_valid[lane]),
      .out_ready    (out_ready[lane]),
      .out_pass     (out_pass[lane]),
      .out_bits_a   (out_bits_a[112*lane +: 112]),
      .out_bits_b   (out_bits_b[112*lane +: 112]),
      .out_syn_a    (out_syn_a[24*lane +: 24]),
      .out_syn_b    (out_syn_b[24*lane +: 24]),
      .out_metric   (out_metric[20*lane +: 20]),
      .out_beam     (out_beam[2*lane +: 2]),
      .out_d        (out_d[11*lane +: 11]),
      .out_la       (out_la[8*lane +: 8]),
      .out_lb       (out_lb[8*lane +: 8]),
      .out_stamp    (out_stamp[32*lane +: 32]),
      .out_forget   (out_forget[lane]),
      .drop         (lane_drop[lane]),
      .bist_en      (bist_en),
      .bist_op      (bist_op),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail_flags[8 + lane])
    );
  end

  // result stage
  logic         rec_push;
  logic [159:0] rec_data;
  logic         rec_space;
  logic [1:0]   crc_ok;

  msd_result u_result (
    .clk        (clk),
    .dp_rst_n   (dp_rst_n),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_pass   (out_pass),
    .out_bits_a (out_bits_a),
    .out_bits_b (out_bits_b),
    .out_syn_a  (out_syn_a),
    .out_syn_b  (out_syn_b),
    .out_metric (out_metric),
    .out_beam   (out_beam),
    .out_d      (out_d),
    .out_la     (out_la),
    .out_lb     (out_lb),
    .out_stamp  (out_stamp),
    .out_forget (out_forget),
    .rec_push   (rec_push),
    .rec_data   (rec_data),
    .rec_space  (rec_space),
    .crc_ok     (crc_ok)
  );

  // reply queue
  logic         head_valid;
  logic [159:0] head_data;
  logic         head_pop;

  msd_reply_queue u_reply_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .rec_push   (rec_push),
    .rec_data   (rec_data),
    .rec_space  (rec_space),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_flags[8 + LANES])
  );

  // reply output
  logic downlink_ready_sync;
  logic record_sent;

  msd_sync u_downlink_ready_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (downlink_ready),
    .q     (downlink_ready_sync)
  );

  msd_reply_out u_reply_out (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .downlink_ready (downlink_ready_sync),
    .rpl_data       (rpl_data),
    .rpl_valid      (rpl_valid),
    .rpl_clk        (rpl_clk),
    .record_sent    (record_sent)
  );

  // host port
  logic        reg_read;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  msd_spi u_spi (
    .clk         (clk),
    .rst_n       (core_rst_n),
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

  // registers
  logic              bist_start;
  logic              bist_running;
  logic [MACROS-1:0] bist_fail_map;

  msd_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_read      (reg_read),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .pair_found    (pair_valid),
    .single_found  (single_found),
    .drop          ({lane_drop, dispatch_drop}),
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

  // memory BIST
  logic jtag_start_toggle;

  msd_sync u_bist_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_start_toggle),
    .q     (jtag_start_toggle)
  );

  msd_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .jtag_toggle     (jtag_start_toggle),
    .bist_en         (bist_en),
    .bist_op         (bist_op),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_check      (bist_check),
    .bist_clear      (bist_clear),
    .bist_fail_flags (bist_fail_flags),
    .dp_hold         (dp_hold),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_map   (bist_fail_map)
  );

endmodule
