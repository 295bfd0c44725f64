// Traceback of one pass, a step a cycle from the last step to the first. A
// reverse walker over the chip starts gives each step's kind, the decision
// word is read three cycles ahead, and the state moves through a 16-way
// select of its decision bit. Bits come out from last to first, so each
// reply's syndrome adds x^p mod G for the p-th bit out, with x^p kept in a
// shift register.
module msd_lane_traceback
  import msd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         start_region,
  input  logic [8:0]   start_steps,
  input  logic [3:0]   start_best,
  input  logic [10:0]  start_d,

  output logic         rd_en,
  output logic [8:0]   rd_addr,
  input  logic [31:0]  rd_data,

  output logic         running,
  output logic         read_done,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [111:0] bits_a,
  output logic [111:0] bits_b,
  output logic [23:0]  syn_a,
  output logic [23:0]  syn_b
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_A = 2'd1;
  localparam logic [1:0] KIND_B = 2'd2;
  localparam logic [7:0] LAST_CHIP = 8'(DATA_CHIPS - 1);
  localparam logic [11:0] LAST_START = 12'(DATA_START + CHIP_SAMPLES * (DATA_CHIPS - 1));
  localparam logic [23:0] CRC_TAPS = CRC_GENERATOR[23:0];

  // reverse walker
  logic        reading;
  logic        region;
  logic [8:0]  index;
  logic        a_live;
  logic        b_live;
  logic [7:0]  a_index;
  logic [7:0]  b_index;
  logic [11:0] a_pos;
  logic [11:0] b_pos;
  logic        second_half;

  logic        take_a;
  logic        take_b;
  logic        a_bit_start;
  logic        b_bit_start;
  logic        split_first;
  logic [1:0]  kind;

  assign take_a = a_live && (!b_live || a_pos >= b_pos);
  assign take_b = b_live && (!a_live || b_pos >= a_pos);
  assign a_bit_start = take_a && !a_index[0];
  assign b_bit_start = take_b && !b_index[0];
  assign split_first = a_bit_start && b_bit_start && !second_half;

  // a shared bit start runs as A then B forward, so B comes first here
  always_comb begin
    if (split_first || (b_bit_start && !a_bit_start)) begin
      kind = KIND_B;
    end else if (a_bit_start) begin
      kind = KIND_A;
    end else begin
      kind = KIND_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      region <= 1'b0;
      index <= '0;
      a_live <= 1'b0;
      b_live <= 1'b0;
      a_index <= '0;
      b_index <= '0;
      a_pos <= '0;
      b_pos <= '0;
      second_half <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      region <= start_region;
      index <= start_steps - 9'd1;
      a_live <= 1'b1;
      b_live <= 1'b1;
      a_index <= LAST_CHIP;
      b_index <= LAST_CHIP;
      a_pos <= LAST_START;
      b_pos <= LAST_START + 12'(start_d);
      second_half <= 1'b0;
    end else if (reading) begin
      index <= index - 9'd1;
      reading <= index != 9'd0;
      if (split_first) begin
        second_half <= 1'b1;
      end else begin
        second_half <= 1'b0;
        if (take_a) begin
          a_index <= a_index - 8'd1;
          a_pos <= a_pos - 12'd5;
          a_live <= a_index != 8'd0;
        end
        if (take_b) begin
          b_index <= b_index - 8'd1;
          b_pos <= b_pos - 12'd5;
          b_live <= b_index != 8'd0;
        end
      end
    end
  end

  assign read_done = reading && index == 9'd0;

  // decision read, three cycles to the state step
  logic [2:0] step_valid;
  logic [1:0] step_kind [3];
  logic [2:0] step_upper;
  logic [2:0] step_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      step_valid <= '0;
      step_upper <= '0;
      step_last <= '0;
      for (int k = 0; k < 3; k++) begin
        step_kind[k] <= '0;
      end
    end else begin
      rd_en <= reading;
      rd_addr <= {region, index[8:1]};
      step_valid <= {step_valid[1:0], reading};
      step_upper <= {step_upper[1:0], index[0]};
      step_last <= {step_last[1:0], read_done};
      step_kind[0] <= kind;
      step_kind[1] <= step_kind[0];
      step_kind[2] <= step_kind[1];
    end
  end

  // state step
  logic [3:0]  state;
  logic [15:0] decisions;
  logic        decision;
  logic [23:0] crc_a;
  logic [23:0] crc_b;

  function automatic logic [23:0] times_x(input logic [23:0] value);
    times_x = {value[22:0], 1'b0} ^ (value[23] ? CRC_TAPS : 24'd0);
  endfunction

  assign decisions = step_upper[2] ? rd_data[31:16] : rd_data[15:0];
  assign decision = decisions[state];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      bits_a <= '0;
      bits_b <= '0;
      syn_a <= '0;
      syn_b <= '0;
      crc_a <= '0;
      crc_b <= '0;
    end else if (start) begin
      state <= start_best;
      syn_a <= '0;
      syn_b <= '0;
      crc_a <= 24'd1;
      crc_b <= 24'd1;
    end else if (step_valid[2]) begin
      if (step_kind[2] == KIND_A) begin
        bits_a <= {state[3], bits_a[111:1]};
        syn_a <= syn_a ^ (state[3] ? crc_a : 24'd0);
        crc_a <= times_x(crc_a);
        state <= {state[2], decision, state[1], state[0]};
      end else if (step_kind[2] == KIND_B) begin
        bits_b <= {state[1], bits_b[111:1]};
        syn_b <= syn_b ^ (state[1] ? crc_b : 24'd0);
        crc_b <= times_x(crc_b);
        state <= {state[3], state[2], state[0], decision};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (step_valid[2] && step_last[2]) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign running = reading || step_valid != '0;

endmodule
