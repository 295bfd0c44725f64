// Time base: second and 100 ns tick counts, restarted by PPS
module msd_pps
  import msd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  output logic [15:0] second,
  output logic [23:0] tick
);

  localparam logic [3:0] PRESCALE_LAST = 4'(TICK_CYCLES - 1);
  localparam logic [23:0] TICK_LAST = 24'(TICKS_PER_SECOND - 1);

  logic pps_sync;
  logic pps_last;
  logic pps_rise;
  logic [3:0] prescale;
  logic tick_step;

  // The synchronizer and edge register reset high so that a PPS pulse
  // already high when reset ends is not taken as a new second.
  msd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_last <= 1'b1;
    end else begin
      pps_last <= pps_sync;
    end
  end

  assign pps_rise = pps_sync & ~pps_last;

  // 12 cycles a tick
  assign tick_step = (prescale == PRESCALE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else if (pps_rise || tick_step) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  // Tick and second counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= '0;
      second <= '0;
    end else if (pps_rise) begin
      tick <= '0;
      second <= second + 16'd1;
    end else if (tick_step) begin
      if (tick == TICK_LAST) begin
        tick <= '0;
        second <= second + 16'd1;
      end else begin
        tick <= tick + 24'd1;
      end
    end
  end

endmodule
