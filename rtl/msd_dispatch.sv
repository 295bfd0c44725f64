// The dispatcher keeps waiting pairs in eight slots, with an age matrix for
// their arrival order, so a slot is freed in place whether its pair starts
// on a lane or is dropped. In each cycle the lowest-numbered free lane
// takes the oldest pair whose beam no lane is working on. A pair that
// arrives with est_wait is not taken until the estimator hands it the
// level that its level samples did not show.
module msd_dispatch
  import msd_pkg::*;
(
  input  logic                 clk,
  input  logic                 dp_rst_n,
  input  logic                 scan_en,

  input  logic                 est_valid,
  input  logic                 est_wait,
  input  logic [1:0]           est_beam,
  input  logic [15:0]          est_ta,
  input  logic [10:0]          est_d_lo,
  input  logic [7:0]           est_la,
  input  logic [7:0]           est_lb,
  input  logic [7:0]           est_lab,
  input  logic [31:0]          est_stamp,

  input  logic                 level_valid,
  input  logic [1:0]           level_beam,
  input  logic                 level_is_ab,
  input  logic [7:0]           level_value,

  input  logic [15:0]          ring_time,

  input  logic [LANES-1:0]     lane_free,
  input  logic [LANES-1:0]     lane_reading,
  input  logic [2*LANES-1:0]   lane_beam,

  output logic [LANES-1:0]     lane_start,
  output logic [1:0]           job_beam,
  output logic [15:0]          job_ta,
  output logic [10:0]          job_d_lo,
  output logic [7:0]           job_la,
  output logic [7:0]           job_lb,
  output logic [7:0]           job_lab,
  output logic [31:0]          job_stamp,

  output logic                 drop
);

  localparam int SLOTS = 8;

  // order bit of slots i < j: slot i arrived first
  function automatic int order_index(input int i, input int j);
    return i * (2 * SLOTS - 1 - i) / 2 + (j - i - 1);
  endfunction

  logic [SLOTS-1:0][1:0]  slot_beam;
  logic [SLOTS-1:0][15:0] slot_ta;
  logic [SLOTS-1:0][10:0] slot_d_lo;
  logic [SLOTS-1:0][7:0]  slot_la;
  logic [SLOTS-1:0][7:0]  slot_lb;
  logic [SLOTS-1:0][7:0]  slot_lab;
  logic [SLOTS-1:0][31:0] slot_stamp;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_wait;
  logic [SLOTS-1:0] slot_old;
  logic [SLOTS*(SLOTS-1)/2-1:0] order;

  // Lanes that were just started still show free for a cycle or two, so
  // each lane stays pending, with its beam held here, until it drops free.
  logic [LANES-1:0] pending;
  logic [1:0]       pending_beam [LANES];

  // beams in work and the lane to start
  logic [3:0]       beam_busy;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_pick;

  always_comb begin
    beam_busy = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_reading[l]) begin
        beam_busy[lane_beam[2*l +: 2]] = 1'b1;
      end
      if (pending[l]) begin
        beam_busy[pending_beam[l]] = 1'b1;
      end
    end
  end

  assign lane_ready = lane_free & ~pending;
  assign lane_pick = lane_ready & (~lane_ready + 1'b1);

  // oldest eligible slot
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] chosen;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      eligible[i] = slot_valid[i] && !slot_wait[i] && !slot_old[i] && !beam_busy[slot_beam[i]];
    end
    for (int i = 0; i < SLOTS; i++) begin
      chosen[i] = eligible[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i && eligible[j] && order[order_index(j, i)]) begin
          chosen[i] = 1'b0;
        end
        if (j > i && eligible[j] && !order[order_index(i, j)]) begin
          chosen[i] = 1'b0;
        end
      end
    end
  end

  logic start_now;

  assign start_now = |lane_pick && |chosen;

  // drops and the free slot for an arrival
  logic             table_full;
  logic             arrival_drop;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] insert;
  logic [SLOTS-1:0] old_first;
  logic [SLOTS-1:0] expire;

  assign table_full = &slot_valid;
  assign arrival_drop = est_valid && table_full;
  assign free_slot = ~slot_valid & (slot_valid + 1'b1);
  assign insert = (est_valid && !table_full) ? free_slot : '0;

  // One drop pulse a cycle, so a second old slot waits a cycle.
  assign old_first = (slot_valid & slot_old) & (~(slot_valid & slot_old) + 1'b1);
  assign expire = arrival_drop ? '0 : old_first;

  // A beam has at most one waiting pair, so the level goes to the slot
  // that waits on its beam, if the pair was not dropped.
  logic [SLOTS-1:0] level_hit;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      level_hit[i] = level_valid && slot_valid[i] && slot_wait[i] && slot_beam[i] == level_beam;
    end
  end

  // slot contents, clocked only when a pair is written in, and the two
  // levels also when the missing one is written in
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot

    logic        slot_clk;
    logic        lb_clk;
    logic        lab_clk;
    logic [1:0]  own_beam;
    logic [15:0] own_ta;
    logic [10:0] own_d_lo;
    logic [7:0]  own_la;
    logic [7:0]  own_lb;
    logic [7:0]  own_lab;
    logic [31:0] own_stamp;

    msd_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert[i]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    msd_clock_gate u_lb_gate (
      .clk         (clk),
      .enable      (insert[i] || (level_hit[i] && !level_is_ab)),
      .test_enable (scan_en),
      .gclk        (lb_clk)
    );

    msd_clock_gate u_lab_gate (
      .clk         (clk),
      .enable      (insert[i] || (level_hit[i] && level_is_ab)),
      .test_enable (scan_en),
      .gclk        (lab_clk)
    );

    always_ff @(posedge slot_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_beam <= '0;
        own_ta <= '0;
        own_d_lo <= '0;
        own_la <= '0;
        own_stamp <= '0;
      end else begin
        own_beam <= est_beam;
        own_ta <= est_ta;
        own_d_lo <= est_d_lo;
        own_la <= est_la;
        own_stamp <= est_stamp;
      end
    end

    always_ff @(posedge lb_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_lb <= '0;
      end else begin
        own_lb <= insert[i] ? est_lb : level_value;
      end
    end

    always_ff @(posedge lab_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_lab <= '0;
      end else begin
        own_lab <= insert[i] ? est_lab : level_value;
      end
    end

    assign slot_beam[i] = own_beam;
    assign slot_ta[i] = own_ta;
    assign slot_d_lo[i] = own_d_lo;
    assign slot_la[i] = own_la;
    assign slot_lb[i] = own_lb;
    assign slot_lab[i] = own_lab;
    assign slot_stamp[i] = own_stamp;

  end

  // slot state
  // The age flag is registered, so a pair is dropped one cycle after it
  // becomes too old. The lane checks the age again before each pass.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_valid <= '0;
      slot_wait <= '0;
      slot_old <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_old[i] <= slot_valid[i] && (ring_time - slot_ta[i] > 16'(AGE_LIMIT));
        if (insert[i]) begin
          slot_wait[i] <= est_wait;
        end else if (level_hit[i]) begin
          slot_wait[i] <= 1'b0;
        end
        if (insert[i]) begin
          slot_valid[i] <= 1'b1;
          slot_old[i] <= 1'b0;
        end else if (expire[i] || (start_now && chosen[i])) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  // arrival order
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      order <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (insert[i]) begin
            order[order_index(i, j)] <= 1'b0;
          end
          if (insert[j]) begin
            order[order_index(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // job to the lane, an AND-OR of the one chosen slot
  logic [1:0]  pick_beam;
  logic [15:0] pick_ta;
  logic [10:0] pick_d_lo;
  logic [7:0]  pick_la;
  logic [7:0]  pick_lb;
  logic [7:0]  pick_lab;
  logic [31:0] pick_stamp;

  always_comb begin
    pick_beam = '0;
    pick_ta = '0;
    pick_d_lo = '0;
    pick_la = '0;
    pick_lb = '0;
    pick_lab = '0;
    pick_stamp = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_beam = pick_beam | ({2{chosen[i]}} & slot_beam[i]);
      pick_ta = pick_ta | ({16{chosen[i]}} & slot_ta[i]);
      pick_d_lo = pick_d_lo | ({11{chosen[i]}} & slot_d_lo[i]);
      pick_la = pick_la | ({8{chosen[i]}} & slot_la[i]);
      pick_lb = pick_lb | ({8{chosen[i]}} & slot_lb[i]);
      pick_lab = pick_lab | ({8{chosen[i]}} & slot_lab[i]);
      pick_stamp = pick_stamp | ({32{chosen[i]}} & slot_stamp[i]);
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane_start <= '0;
      job_beam <= '0;
      job_ta <= '0;
      job_d_lo <= '0;
      job_la <= '0;
      job_lb <= '0;
      job_lab <= '0;
      job_stamp <= '0;
    end else begin
      lane_start <= start_now ? lane_pick : '0;
      job_beam <= pick_beam;
      job_ta <= pick_ta;
      job_d_lo <= pick_d_lo;
      job_la <= pick_la;
      job_lb <= pick_lb;
      job_lab <= pick_lab;
      job_stamp <= pick_stamp;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pending <= '0;
      for (int l = 0; l < LANES; l++) begin
        pending_beam[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (start_now && lane_pick[l]) begin
          pending[l] <= 1'b1;
          pending_beam[l] <= pick_beam;
        end else if (!lane_free[l]) begin
          pending[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= arrival_drop || |expire;
    end
  end

endmodule
