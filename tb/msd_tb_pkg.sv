// Constants of the chip testbench
package msd_tb_pkg;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONFIG = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_THRESHOLD = 7'h04;
  localparam logic [6:0] REG_PAIRS = 7'h05;
  localparam logic [6:0] REG_SINGLES = 7'h06;
  localparam logic [6:0] REG_DROPS = 7'h07;
  localparam logic [6:0] REG_RECORDS = 7'h08;
  localparam logic [6:0] REG_CRC_OK = 7'h09;
  localparam logic [6:0] REG_SECONDS = 7'h0A;
  localparam logic [6:0] REG_BIST_FAIL = 7'h0B;
  localparam int REGISTERS = 12;

  // reset values
  localparam logic [15:0] ID_VALUE = 16'h4D53;
  localparam logic [15:0] CONFIG_VALUE = 16'h0101;
  localparam logic [15:0] CONTROL_RESET = 16'h0001;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0028;

  // CONTROL bits
  localparam logic [15:0] CONTROL_ENABLE = 16'h0001;
  localparam logic [15:0] CONTROL_BIST_START = 16'h0002;
  localparam logic [15:0] CONTROL_CLEAR = 16'h0004;

  // STATUS bits
  localparam logic [15:0] STATUS_BIST_DONE = 16'h0001;
  localparam logic [15:0] STATUS_BIST_FAIL = 16'h0002;
  localparam logic [15:0] STATUS_BIST_RUNNING = 16'h0004;
  localparam logic [15:0] STATUS_FIFO_OVERFLOW = 16'h0008;

  // BIST_FAIL bit of the reply queue
  localparam logic [15:0] BIST_FAIL_QUEUE = 16'h8000;

  // TAP instructions
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D53001;

  // boundary register: 18 input cells, 12 output cells, one enable cell
  localparam int BSR_INPUTS = 18;
  localparam int BSR_OUTPUTS = 12;
  localparam int BSR_LENGTH = BSR_INPUTS + BSR_OUTPUTS + 1;

  // reply records and time stamps
  localparam int RECORD_BYTES = 20;
  localparam int TICK_CYCLES = 12;
  localparam longint TICKS_PER_SECOND = 10000000;
  localparam int STAMP_TOLERANCE = 3;

  // case files
  localparam int MAX_LINES = 1 << 20;
  localparam int MAX_PAIRS = 1024;
  localparam int PAIR_WORDS = 6;

  // IEEE 1149.1 controller states
  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_e;

  function automatic tap_state_e tap_next(tap_state_e state, logic tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // a pin seen through a weak probe: driven low, driven high or floating
  typedef enum logic [1:0] {
    PIN_LOW,
    PIN_HIGH,
    PIN_FLOAT
  } pin_e;

  // Stuck bit of the reply queue macro's model, on while the bench sets
  // queue_stuck. The read of the word at STUCK_ADDRESS returns STUCK_BIT as 1.
  localparam int STUCK_ADDRESS = 37;
  localparam int STUCK_BIT = 5;
  bit queue_stuck = 1'b0;

endpackage
