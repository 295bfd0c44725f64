// Ring bank: one 512x32 single-port macro with write priority and BIST
module msd_sram_sp512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic [8:0]  rd_data_addr,

  input  logic        bist_en,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // functional port
  logic        rd_accept;
  logic        rd_pending;
  logic [8:0]  rd_pending_addr;
  logic [31:0] macro_dout;

  assign rd_accept = rd_en && !wr_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
      rd_pending_addr <= '0;
      rd_valid <= 1'b0;
      rd_data_addr <= '0;
    end else begin
      rd_pending <= rd_accept;
      rd_pending_addr <= rd_addr;
      rd_valid <= rd_pending;
      rd_data_addr <= rd_pending_addr;
    end
  end

  // The read register loads the macro output in every cycle, because an
  // enable mux would sit between A_DOUT and the register. The macro holds
  // its output between reads, and rd_valid marks the fresh data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_dout;
    end
  end

  // BIST bus registers
  logic       test_en;
  logic       test_op;
  logic       test_write;
  logic [8:0] test_addr;
  logic       test_value;
  logic       test_check;
  logic       test_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_en <= 1'b0;
      test_op <= 1'b0;
      test_write <= 1'b0;
      test_addr <= '0;
      test_value <= 1'b0;
      test_check <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_en <= bist_en;
      test_op <= bist_op;
      test_write <= bist_write;
      test_addr <= bist_addr;
      test_value <= bist_value;
      test_check <= bist_op && bist_check && !bist_write;
      test_clear <= bist_clear;
    end
  end

  // compare two cycles after the checked read
  logic [1:0] check_delay;
  logic [1:0] value_delay;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay <= '0;
      value_delay <= '0;
    end else begin
      check_delay <= {check_delay[0], test_check};
      value_delay <= {value_delay[0], test_value};
    end
  end

  assign mismatch = check_delay[1] && (rd_data != {32{value_delay[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (test_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // macro
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en || rd_en),
    .A_WEN       (wr_en),
    .A_REN       (rd_accept),
    .A_ADDR      (wr_en ? wr_addr : rd_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_en),
    .A_BIST_MEN  (test_op),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (!test_write),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  ({32{test_value}}),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
