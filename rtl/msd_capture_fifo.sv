// Eight-entry sample FIFO from smp_clk to core_clk with Gray pointers
module msd_capture_fifo #(
  parameter int WIDTH = 10
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             overflow
);

  logic [WIDTH-1:0] entries [8];

  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_at_wr;
  logic [3:0] wr_gray_at_rd;

  // write side
  logic       full;
  logic       push;
  logic [3:0] wr_binary_next;
  logic       overflow_seen;

  assign full = wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]};
  assign push = wr_en && !full;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      overflow_seen <= 1'b0;
    end else begin
      if (push) begin
        wr_binary <= wr_binary_next;
        wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
      end
      if (wr_en && full) begin
        overflow_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entries[i] <= '0;
      end
    end else if (push) begin
      entries[wr_binary[2:0]] <= wr_data;
    end
  end

  msd_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // read side
  logic       empty;
  logic [3:0] rd_binary_next;

  assign empty = rd_gray == wr_gray_at_rd;
  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= !empty;
      if (!empty) begin
        rd_binary <= rd_binary_next;
        rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        rd_data <= entries[rd_binary[2:0]];
      end
    end
  end

  msd_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  msd_sync u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_seen),
    .q     (overflow)
  );

endmodule
