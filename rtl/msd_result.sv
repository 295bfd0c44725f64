// Result stage. Each lane's first-pass outcome is held until the second
// pass of the pair arrives, and the better of the two stays in the hold.
// The second pass is taken only when the queue has room for both records,
// which then go out on consecutive cycles, A's first.
module msd_result
  import msd_pkg::*;
(
  input  logic                 clk,
  input  logic                 dp_rst_n,

  input  logic [LANES-1:0]     out_valid,
  output logic [LANES-1:0]     out_ready,
  input  logic [LANES-1:0]     out_pass,
  input  logic [112*LANES-1:0] out_bits_a,
  input  logic [112*LANES-1:0] out_bits_b,
  input  logic [24*LANES-1:0]  out_syn_a,
  input  logic [24*LANES-1:0]  out_syn_b,
  input  logic [20*LANES-1:0]  out_metric,
  input  logic [2*LANES-1:0]   out_beam,
  input  logic [11*LANES-1:0]  out_d,
  input  logic [8*LANES-1:0]   out_la,
  input  logic [8*LANES-1:0]   out_lb,
  input  logic [32*LANES-1:0]  out_stamp,
  input  logic [LANES-1:0]     out_forget,

  output logic                 rec_push,
  output logic [159:0]         rec_data,
  input  logic                 rec_space,
  output logic [1:0]           crc_ok
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam logic [23:0] TICK_WRAP = 24'(TICKS_PER_SECOND);

  // second-pass grant, lowest lane first
  logic                 building;
  logic [1:0]           phase;
  logic [LANE_BITS-1:0] build_lane;
  logic                 grant_any;
  logic [LANE_BITS-1:0] grant_lane;
  logic [LANES-1:0]     second_waiting;

  assign second_waiting = out_valid & out_pass;

  always_comb begin
    grant_any = 1'b0;
    grant_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (second_waiting[l]) begin
        grant_any = 1'b1;
        grant_lane = LANE_BITS'(l);
      end
    end
    grant_any = grant_any && !building && rec_space;
  end

  // hold of each lane's better pass
  logic [LANES-1:0] held;
  logic [111:0]     hold_bits_a [LANES];
  logic [111:0]     hold_bits_b [LANES];
  logic [LANES-1:0] hold_ok_a;
  logic [LANES-1:0] hold_ok_b;
  logic [19:0]      hold_metric [LANES];
  logic [10:0]      hold_d [LANES];
  logic [LANES-1:0] better_second;
  logic             chosen_second;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        first_take;
    logic        second_take;
    logic        ok_a;
    logic        ok_b;
    logic [1:0]  first_zeros;
    logic [1:0]  second_zeros;
    logic        second_better;

    assign ok_a = out_syn_a[24 * l +: 24] == '0;
    assign ok_b = out_syn_b[24 * l +: 24] == '0;
    assign first_zeros = 2'(hold_ok_a[l]) + 2'(hold_ok_b[l]);
    assign second_zeros = 2'(ok_a) + 2'(ok_b);
    assign second_better = second_zeros > first_zeros
                           || (second_zeros == first_zeros && out_metric[20 * l +: 20] < hold_metric[l]);

    // a lane's first pass waits while that lane's records are being built
    assign first_take = out_valid[l] && !out_pass[l] && !(building && build_lane == LANE_BITS'(l));
    assign second_take = grant_any && grant_lane == LANE_BITS'(l);
    assign out_ready[l] = first_take || second_take;

    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        held[l] <= 1'b0;
        hold_bits_a[l] <= '0;
        hold_bits_b[l] <= '0;
        hold_ok_a[l] <= 1'b0;
        hold_ok_b[l] <= 1'b0;
        hold_metric[l] <= '0;
        hold_d[l] <= '0;
      end else begin
        if (first_take || (second_take && held[l] && second_better)) begin
          hold_bits_a[l] <= out_bits_a[112 * l +: 112];
          hold_bits_b[l] <= out_bits_b[112 * l +: 112];
          hold_ok_a[l] <= ok_a;
          hold_ok_b[l] <= ok_b;
          hold_metric[l] <= out_metric[20 * l +: 20];
          hold_d[l] <= out_d[11 * l +: 11];
        end
        if (first_take) begin
          held[l] <= 1'b1;
        end else if (second_take || out_forget[l]) begin
          held[l] <= 1'b0;
        end
      end
    end

    assign better_second[l] = second_better;
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      chosen_second <= 1'b0;
    end else if (grant_any) begin
      chosen_second <= better_second[grant_lane];
    end
  end

  // record fields of the granted pair
  logic [1:0]  build_beam;
  logic [7:0]  build_la;
  logic [7:0]  build_lb;
  logic [31:0] build_stamp;
  logic [31:0] stamp_b;
  logic [23:0] tick_sum;
  logic [23:0] tick_over;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      building <= 1'b0;
      phase <= '0;
      build_lane <= '0;
      build_beam <= '0;
      build_la <= '0;
      build_lb <= '0;
      build_stamp <= '0;
    end else if (grant_any) begin
      // a second pass with no first pass held belongs to a forgotten pair
      // and is taken without records
      building <= held[grant_lane];
      phase <= 2'd0;
      build_lane <= grant_lane;
      build_beam <= out_beam[2 * grant_lane +: 2];
      build_la <= out_la[8 * grant_lane +: 8];
      build_lb <= out_lb[8 * grant_lane +: 8];
      build_stamp <= out_stamp[32 * grant_lane +: 32];
    end else if (building) begin
      phase <= phase + 2'd1;
      building <= phase != 2'd2;
    end
  end

  // B's time stamp is A's plus the chosen offset in ticks, carried into the
  // second count at the end of a second
  assign tick_sum = build_stamp[23:0] + 24'(hold_d[build_lane]);
  assign tick_over = tick_sum - TICK_WRAP;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stamp_b <= '0;
    end else if (tick_sum >= TICK_WRAP) begin
      stamp_b <= {build_stamp[31:24] + 8'd1, tick_over};
    end else begin
      stamp_b <= {build_stamp[31:24], tick_sum};
    end
  end

  // records
  logic [111:0] record_bits_a;
  logic [111:0] record_bits_b;
  logic         record_ok_a;
  logic         record_ok_b;

  assign record_bits_a = hold_bits_a[build_lane];
  assign record_bits_b = hold_bits_b[build_lane];
  assign record_ok_a = hold_ok_a[build_lane];
  assign record_ok_b = hold_ok_b[build_lane];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rec_push <= 1'b0;
      rec_data <= '0;
      crc_ok <= '0;
    end else begin
      rec_push <= building && phase != 2'd2;
      crc_ok <= '0;
      if (building && phase == 2'd0) begin
        rec_data <= {1'b0, record_ok_a, record_ok_b, chosen_second, build_beam, 2'b00,
                     record_bits_a, build_stamp, build_la};
        crc_ok[0] <= record_ok_a;
      end else if (building && phase == 2'd1) begin
        rec_data <= {1'b1, record_ok_b, record_ok_a, chosen_second, build_beam, 2'b00,
                     record_bits_b, stamp_b, build_lb};
        crc_ok[1] <= record_ok_b;
      end
    end
  end

endmodule
