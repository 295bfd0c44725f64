// Memory BIST engine: March C- with solid backgrounds on every macro at once.
// A run holds the datapath, raises the BIST enable, sweeps the six March
// elements over addresses 0 to 511 at one operation a cycle, drops the enable
// and waits for the wrappers' last compares before it latches their fail flags.
// Every bus output is a register, so the broadcast has a whole cycle to cross
// the die to the wrappers' input registers.
module msd_mbist
  import msd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // start requests
  input  logic              start,
  input  logic              jtag_toggle,

  // BIST bus
  output logic              bist_en,
  output logic              bist_op,
  output logic              bist_write,
  output logic [8:0]        bist_addr,
  output logic              bist_value,
  output logic              bist_check,
  output logic              bist_clear,
  input  logic [MACROS-1:0] bist_fail_flags,

  // status
  output logic              dp_hold,
  output logic              bist_running,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [MACROS-1:0] bist_fail_map
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    MARCH,
    LEAVE,
    RELEASE,
    DRAIN
  } mbist_state_t;

  // Wait this long after the last read so that the wrappers' compare
  // pipelines (bus register, macro read, read register, sticky flag) drain.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // JTAG start toggle
  // The toggle lives on TCK and leaves rst_n at once, while the core leaves
  // it through the reset synchronizer, so a JTAG update can move it just as
  // the core comes out of reset. Edges are taken only once the synchronizer
  // and the last-value register both hold the real level.
  logic       toggle_last;
  logic [1:0] toggle_settle;
  logic       jtag_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      toggle_settle <= 2'd0;
    end else begin
      toggle_last <= jtag_toggle;
      if (toggle_settle != 2'd3) begin
        toggle_settle <= toggle_settle + 2'd1;
      end
    end
  end

  assign jtag_start = (toggle_settle == 2'd3) && (jtag_toggle != toggle_last);

  // next March operation
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. A read expects the opposite of the element's write value.
  logic [2:0] element;
  logic       two_ops;
  logic       descending;
  logic       element_end;
  logic [2:0] next_element;
  logic [8:0] next_address;
  logic       next_write;

  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (bist_addr == 9'd0) : (bist_addr == LAST_ADDRESS);

  always_comb begin
    next_element = element;
    next_address = bist_addr;
    next_write = 1'b0;
    if (two_ops && !bist_write) begin
      next_write = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_address = ((next_element == 3'd3) || (next_element == 3'd4)) ? LAST_ADDRESS : 9'd0;
    end else if (descending) begin
      next_address = bist_addr - 9'd1;
    end else begin
      next_address = bist_addr + 9'd1;
      next_write = (element == 3'd0);
    end
  end

  // sequencer
  mbist_state_t state;
  logic [2:0]   drain_count;
  logic         last_op;

  assign last_op = (element == LAST_ELEMENT) && element_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      drain_count <= 3'd0;
      bist_en <= 1'b0;
      bist_op <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 9'd0;
      bist_value <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
      dp_hold <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_map <= '0;
    end else begin
      case (state)
        // The TAP reads done and fail through one synchronizer, so done
        // falls a cycle before fail clears, and rises a cycle after fail is
        // latched. A capture with done high then never holds a stale fail.
        IDLE: begin
          if (start || jtag_start) begin
            state <= HOLD;
            dp_hold <= 1'b1;
            bist_running <= 1'b1;
            bist_done <= 1'b0;
          end
        end

        // datapath reset lands one cycle ahead of the macros' enable
        HOLD: begin
          state <= ENTER;
          bist_en <= 1'b1;
          bist_clear <= 1'b1;
          bist_fail <= 1'b0;
          bist_fail_map <= '0;
        end

        // idle cycle after the enable rises, then element 0 at address 0
        ENTER: begin
          state <= MARCH;
          bist_clear <= 1'b0;
          element <= 3'd0;
          bist_op <= 1'b1;
          bist_write <= 1'b1;
          bist_addr <= 9'd0;
          bist_value <= 1'b0;
          bist_check <= 1'b0;
        end

        MARCH: begin
          if (last_op) begin
            state <= LEAVE;
            bist_op <= 1'b0;
            bist_write <= 1'b0;
            bist_check <= 1'b0;
          end else begin
            element <= next_element;
            bist_write <= next_write;
            bist_addr <= next_address;
            bist_value <= !(next_element[0] ^ next_write);
            bist_check <= !next_write;
          end
        end

        // idle cycle before the enable falls
        LEAVE: begin
          state <= RELEASE;
          bist_en <= 1'b0;
        end

        // datapath reset stays one cycle past the macros' enable
        RELEASE: begin
          state <= DRAIN;
          dp_hold <= 1'b0;
          drain_count <= 3'd0;
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_CYCLES - 3'd1) begin
            bist_fail <= |bist_fail_flags;
            bist_fail_map <= bist_fail_flags;
          end
          if (drain_count == DRAIN_CYCLES) begin
            state <= IDLE;
            bist_running <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
