// IEEE 1149.1 test access port with IDCODE, BYPASS, boundary and MBIST registers.
// The controller and the capture and shift stages run on the rising edge of
// TCK. The instruction, the update stages and TDO change on the falling edge,
// as the standard requires, so TDO has half a TCK period to reach the pad.
module msd_tap
  import msd_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic rst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  // boundary register
  output logic bsr_capture,
  output logic bsr_shift,
  output logic bsr_update,
  output logic bsr_mode,
  output logic bsr_serial_in,
  input  logic bsr_serial_out,

  // memory BIST, core_clk domain
  input  logic bist_done,
  input  logic bist_fail,
  output logic bist_start_toggle
);

  // state codes of the standard
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  logic [3:0] state;
  logic [3:0] state_next;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // instruction decode
  logic select_bsr;
  logic select_idcode;
  logic select_mbist;
  logic select_bypass;

  assign select_bsr = (instruction == IR_EXTEST) || (instruction == IR_SAMPLE);
  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist = (instruction == IR_MBIST);
  assign select_bypass = !select_bsr && !select_idcode && !select_mbist;

  logic capture_dr;
  logic shift_dr;
  logic update_dr;

  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr = (state == SHIFT_DR);
  assign update_dr = (state == UPDATE_DR);

  // boundary register control
  assign bsr_capture = capture_dr && select_bsr;
  assign bsr_shift = shift_dr && select_bsr;
  assign bsr_update = update_dr && select_bsr;
  assign bsr_mode = (instruction == IR_EXTEST);
  assign bsr_serial_in = tdi;

  // identification register
  logic [31:0] idcode_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= IDCODE;
    end else if (capture_dr && select_idcode) begin
      idcode_shift <= IDCODE;
    end else if (shift_dr && select_idcode) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  // bypass register
  logic bypass_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_q <= 1'b0;
    end else if (capture_dr && select_bypass) begin
      bypass_q <= 1'b0;
    end else if (shift_dr && select_bypass) begin
      bypass_q <= tdi;
    end
  end

  // MBIST data register
  logic [1:0] bist_status;
  logic [1:0] mbist_shift;

  msd_sync #(
    .WIDTH (2)
  ) u_bist_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_fail, bist_done}),
    .q     (bist_status)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_shift <= 2'b00;
    end else if (capture_dr && select_mbist) begin
      mbist_shift <= bist_status;
    end else if (shift_dr && select_mbist) begin
      mbist_shift <= {tdi, mbist_shift[1]};
    end
  end

  // rst_n, not TRST, clears the start toggle, since the core's copy of it
  // is cleared by rst_n alone. A toggle cleared by TRST would read as a start.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (update_dr && select_mbist && mbist_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // TDO
  logic dr_serial_out;

  always_comb begin
    if (select_bsr) begin
      dr_serial_out = bsr_serial_out;
    end else if (select_idcode) begin
      dr_serial_out = idcode_shift[0];
    end else if (select_mbist) begin
      dr_serial_out = mbist_shift[0];
    end else begin
      dr_serial_out = bypass_q;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_serial_out;
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
