package msd_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int MACROS = 9 + LANES;

  // reply framing, in samples from a reply's first preamble sample
  localparam int REPLY_SAMPLES = 1200;
  localparam int DATA_START = 80;
  localparam int CHIP_SAMPLES = 5;
  localparam int DATA_CHIPS = 224;
  localparam int DATA_BITS = 112;
  localparam int PREAMBLE_SAMPLES = 50;

  // decoding
  localparam int METRIC_BITS = 15;
  localparam int TOTAL_BITS = 20;
  localparam logic [24:0] CRC_GENERATOR = 25'h1FFF409;
  localparam int MAX_STEPS = 448;

  // pair age limit in sample times, and the ring depth per beam
  localparam int RING_SAMPLES = 4096;
  localparam int AGE_LIMIT = 3968;

  // reply queue
  localparam int QUEUE_SLOTS = 85;
  localparam int RECORD_BYTES = 20;

  // time base
  localparam int TICK_CYCLES = 12;
  localparam int TICKS_PER_SECOND = 10000000;
  localparam int STAMP_LEAD_TICKS = 51;

  // register file
  localparam logic [15:0] PART_ID = 16'h4D53;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [7:0] THRESHOLD_RESET = 8'd40;
  localparam logic [31:0] IDCODE = 32'h14D53001;

endpackage
