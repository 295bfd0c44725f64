// Lane decision memory: one 512x32 two-port macro, port A writes, port B reads
module msd_sram_dp512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] port_a_dout;
  logic [31:0] port_b_dout;
  logic [31:0] test_data;

  // Both read registers load the macro outputs in every cycle, so that no
  // logic sits between a macro pin and its register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
      test_data <= '0;
    end else begin
      rd_data <= port_b_dout;
      test_data <= port_a_dout;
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

  assign mismatch = check_delay[1] && (test_data != {32{value_delay[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (test_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // Port B switches to its idle BIST pins with port A, so a stray functional
  // read can never meet a BIST write.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_en),
    .A_BIST_MEN  (test_op),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (!test_write),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  ({32{test_value}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (test_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
