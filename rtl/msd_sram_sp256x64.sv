// Reply queue macro, 256 x 64, with its share of the memory BIST.
// The functional port drives the macro directly and its read data is
// registered at the pins. The broadcast BIST bus is registered here, drives
// the macro's own BIST pins, and each checked read is compared with the
// solid background two cycles later. Only the lower 256 of the engine's 512
// addresses exist in this macro.
module msd_sram_sp256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST bus
  input  logic        bist_en,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] macro_dout;
  logic bist_en_q;
  logic bist_op_q;
  logic bist_write_q;
  logic [7:0] bist_addr_q;
  logic bist_value_q;
  logic bist_check_q;
  logic bist_clear_q;
  logic [1:0] check_pipe;
  logic [1:0] value_pipe;
  logic mismatch;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (access & write),
    .A_REN       (access & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_op_q),
    .A_BIST_WEN  (bist_op_q & bist_write_q),
    .A_BIST_REN  (bist_op_q & ~bist_write_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_value_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read register at the pins, shared by both ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // Registered BIST bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_op_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_value_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
      check_pipe <= '0;
      value_pipe <= '0;
    end else begin
      bist_en_q <= bist_en;
      bist_op_q <= bist_op & ~bist_addr[8];
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr[7:0];
      bist_value_q <= bist_value;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
      check_pipe <= {check_pipe[0], bist_op_q & ~bist_write_q & bist_check_q};
      value_pipe <= {value_pipe[0], bist_value_q};
    end
  end

  // Compare and sticky fail
  assign mismatch = |(rdata ^ {64{value_pipe[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (check_pipe[1] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
