// Ring reads of one pass. Each of the beam's two banks gets one request a
// cycle, for the next word of its parity that is written and lies within 16
// words of the oldest word still needed. A read takes four cycles from its
// request to the window, so the 16 words keep a step a cycle going with a
// refused read in flight. A refused read is asked again at once.
module msd_lane_fetch
  import msd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         init,
  input  logic [13:0]  init_word,
  input  logic [13:0]  init_last_word,
  input  logic         enable,
  input  logic [1:0]   beam,
  input  logic [15:0]  ring_time,

  input  logic         step_valid,
  input  logic [13:0]  step_word,

  output logic         rd_even_req,
  output logic [8:0]   rd_even_addr,
  output logic         rd_odd_req,
  output logic [8:0]   rd_odd_addr,
  input  logic [255:0] bank_rdata,
  input  logic [7:0]   bank_rvalid,
  input  logic [71:0]  bank_raddr,

  output logic [15:0]  word_valid,
  output logic [31:0]  word_first,
  output logic [31:0]  word_second
);

  logic [13:0] base;
  logic [13:0] next_base;
  logic [13:0] last_word;
  logic [13:0] step_advance;
  logic        jump;
  logic        restart;
  logic [15:0] clear;
  logic [15:0] fill;

  // oldest word still needed
  assign next_base = init ? init_word : (step_valid ? step_word : base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      last_word <= '0;
    end else begin
      base <= next_base;
      if (init) begin
        last_word <= init_last_word;
      end
    end
  end

  // Slots of words that leave the window are freed. A step moves the window
  // by at most two words, and anything larger (a new pass, or the jump over
  // the gap before B's data) frees every slot and restarts the fetch.
  assign step_advance = step_valid ? step_word - base : '0;
  assign jump = step_advance > 14'd2;
  assign restart = init || jump;

  always_comb begin
    clear = '0;
    if (restart) begin
      clear = '1;
    end else begin
      if (step_advance != 14'd0) begin
        clear[base[3:0]] = 1'b1;
      end
      if (step_advance == 14'd2) begin
        clear[base[3:0] + 4'd1] = 1'b1;
      end
    end
  end

  // one request path per bank
  logic [31:0] slot_data [16];
  logic [15:0] slot_valid;

  for (genvar parity = 0; parity < 2; parity++) begin : g_bank
    localparam int BANK_OFFSET = parity;

    logic [2:0]  bank;
    logic [13:0] pointer;
    logic [13:0] candidate;
    logic        use_retry;
    logic [13:0] window_distance;
    logic [15:0] written_distance;
    logic [13:0] remaining;
    logic        want;
    logic        request;
    logic        retry_valid;
    logic [8:0]  retry_addr;
    logic        req_q;
    logic [8:0]  addr_q;
    logic        stage1_valid;
    logic [8:0]  stage1_addr;
    logic        stage2_valid;
    logic [8:0]  stage2_addr;
    logic        bank_hit;
    logic        edge_valid;
    logic        edge_refused;
    logic [8:0]  edge_addr;
    logic [31:0] edge_data;
    logic [9:0]  edge_distance;

    assign bank = {beam, 1'(BANK_OFFSET)};

    // A new pass asks for its first word in its first cycle. After a jump
    // the pointer moves first, because the jump is found late in the cycle.
    assign candidate = init ? init_word + 14'(init_word[0] ^ 1'(BANK_OFFSET)) : pointer;
    assign window_distance = candidate - next_base;
    assign written_distance = ring_time - {candidate, 2'b00};
    assign remaining = (init ? init_last_word : last_word) - candidate;
    assign want = !window_distance[13] && window_distance[12:4] == '0
                  && !written_distance[15] && written_distance[15:2] != '0
                  && !remaining[13];
    assign use_retry = retry_valid && !init;
    assign request = (enable || init) && !jump && (use_retry || want);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (jump) begin
        pointer <= next_base + 14'(next_base[0] ^ 1'(BANK_OFFSET));
      end else if (request && !use_retry) begin
        pointer <= candidate + 14'd2;
      end else if (init) begin
        pointer <= candidate;
      end
    end

    // request register and its return path
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_q <= 1'b0;
        addr_q <= '0;
        stage1_valid <= 1'b0;
        stage1_addr <= '0;
        stage2_valid <= 1'b0;
        stage2_addr <= '0;
      end else begin
        req_q <= request;
        addr_q <= use_retry ? retry_addr : candidate[9:1];
        stage1_valid <= req_q && !init;
        stage1_addr <= addr_q;
        stage2_valid <= stage1_valid && !init;
        stage2_addr <= stage1_addr;
      end
    end

    // edge register
    assign bank_hit = bank_rvalid[bank] && bank_raddr[9*bank +: 9] == stage2_addr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_valid <= 1'b0;
        edge_refused <= 1'b0;
        edge_addr <= '0;
        edge_data <= '0;
      end else begin
        edge_valid <= stage2_valid && bank_hit && !init;
        edge_refused <= stage2_valid && !bank_hit && !init;
        edge_addr <= stage2_addr;
        edge_data <= bank_rdata[32*bank +: 32];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        retry_valid <= 1'b0;
        retry_addr <= '0;
      end else if (init) begin
        retry_valid <= 1'b0;
      end else if (edge_refused) begin
        retry_valid <= 1'b1;
        retry_addr <= edge_addr;
      end else if (request) begin
        retry_valid <= 1'b0;
      end
    end

    // into the window
    assign edge_distance = {edge_addr, 1'(BANK_OFFSET)} - base[9:0];

    for (genvar slot = BANK_OFFSET; slot < 16; slot += 2) begin : g_slot
      logic write;

      assign write = edge_valid && edge_distance[9:4] == '0 && edge_addr[2:0] == 3'(slot / 2);
      assign fill[slot] = write;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_data[slot] <= '0;
        end else if (write) begin
          slot_data[slot] <= edge_data;
        end
      end
    end

    if (BANK_OFFSET == 0) begin : g_even_port
      assign rd_even_req = req_q;
      assign rd_even_addr = addr_q;
    end else begin : g_odd_port
      assign rd_odd_req = req_q;
      assign rd_odd_addr = addr_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid | fill) & ~clear;
    end
  end

  // words of the waiting step
  logic [3:0] second_slot;


  assign second_slot = step_word[3:0] + 4'd1;
  // A slot freed this cycle may still hold a word of the old window, which
  // matters after a jump, when the new step's slots were not refilled yet.
  assign word_valid = jump ? '0 : slot_valid;
  assign word_first = slot_data[step_word[3:0]];
  assign word_second = slot_data[second_slot];

endmodule
