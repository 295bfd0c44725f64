// Reply queue: 85 record slots of three words in one single-port macro.
// A pushed record waits in a two-record buffer and is written a word a
// cycle, and the buffer lets the result stage push both records of a pair
// on consecutive cycles once rec_space is seen. The head record is read
// into head_data ahead of its first byte, and the reads give way to writes.
module msd_reply_queue
  import msd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,

  // push side
  input  logic         rec_push,
  input  logic [159:0] rec_data,
  output logic         rec_space,

  // pop side
  output logic         head_valid,
  output logic [159:0] head_data,
  input  logic         head_pop,

  // BIST bus
  input  logic         bist_en,
  input  logic         bist_op,
  input  logic         bist_write,
  input  logic [8:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int COUNT_BITS = $clog2(QUEUE_SLOTS + 1);
  localparam logic [7:0] LAST_ADDR = 8'(3 * QUEUE_SLOTS - 1);
  localparam logic [COUNT_BITS-1:0] SPACE_LIMIT = COUNT_BITS'(QUEUE_SLOTS - 2);

  logic ready;
  logic [159:0] write_record;
  logic [1:0] write_words;
  logic [159:0] spare_record;
  logic spare_valid;
  logic write_now;
  logic write_free;
  logic [7:0] write_addr;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] stored;
  logic fetching;
  logic fetch_start;
  logic [1:0] reads_left;
  logic read_now;
  logic [7:0] read_addr;
  logic [1:0] land_valid;
  logic [1:0] land_word [2];
  logic [63:0] macro_rdata;
  logic head_take;

  // Port use, writes first
  assign write_now = write_words != 2'd0;
  assign write_free = write_words <= 2'd1;
  assign read_now = reads_left != 2'd0 && !write_now;
  assign fetch_start = !head_valid && !fetching && stored != '0;
  assign head_take = head_pop && head_valid;

  assign rec_space = ready && write_free && !spare_valid && reserved <= SPACE_LIMIT;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // Push buffer
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_record <= '0;
      write_words <= '0;
    end else if (write_free && spare_valid) begin
      write_record <= spare_record;
      write_words <= 2'd3;
    end else if (write_free && rec_push) begin
      write_record <= rec_data;
      write_words <= 2'd3;
    end else if (write_now) begin
      write_record <= {write_record[95:0], 64'd0};
      write_words <= write_words - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      spare_record <= '0;
      spare_valid <= 1'b0;
    end else if (rec_push && (spare_valid || !write_free)) begin
      spare_record <= rec_data;
      spare_valid <= 1'b1;
    end else if (write_free) begin
      spare_valid <= 1'b0;
    end
  end

  // Word addresses, wrapping after slot 84
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
    end else begin
      if (write_now) begin
        write_addr <= (write_addr == LAST_ADDR) ? 8'd0 : write_addr + 8'd1;
      end
      if (read_now) begin
        read_addr <= (read_addr == LAST_ADDR) ? 8'd0 : read_addr + 8'd1;
      end
    end
  end

  // Slot counts. A slot is reserved from its push until its last word has
  // been read into the head, and stored once its last word is written.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      reserved <= '0;
      stored <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(rec_push) - COUNT_BITS'(read_now && reads_left == 2'd1);
      stored <= stored + COUNT_BITS'(write_words == 2'd1) - COUNT_BITS'(fetch_start);
    end
  end

  // Head fetch
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      fetching <= 1'b0;
      reads_left <= '0;
      land_valid <= '0;
      land_word[0] <= '0;
      land_word[1] <= '0;
    end else begin
      if (fetch_start) begin
        fetching <= 1'b1;
        reads_left <= 2'd3;
      end else begin
        if (read_now) begin
          reads_left <= reads_left - 2'd1;
        end
        if (land_valid[1] && land_word[1] == 2'd2) begin
          fetching <= 1'b0;
        end
      end
      land_valid <= {land_valid[0], read_now};
      land_word[0] <= 2'd3 - reads_left;
      land_word[1] <= land_word[0];
    end
  end

  // Head record, filled from the read register two cycles after each read
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end else begin
      if (land_valid[1]) begin
        case (land_word[1])
          2'd0:    head_data[159:96] <= macro_rdata;
          2'd1:    head_data[95:32] <= macro_rdata;
          default: head_data[31:0] <= macro_rdata[63:32];
        endcase
      end
      if (land_valid[1] && land_word[1] == 2'd2) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  msd_sram_sp256x64 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .access     (write_now || read_now),
    .write      (write_now),
    .addr       (write_now ? write_addr : read_addr),
    .wdata      (write_record[159:96]),
    .rdata      (macro_rdata),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

endmodule
