// Reply queue macro for the chip testbench: the kit's behavioral core, with
// a stuck output bit that the bench switches on through msd_tb_pkg
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire read = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  reg [7:0] read_address = 8'd0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // address of the word in the core's output register
  always @(posedge clock) begin
    if (read) read_address <= address;
  end

  // The fault sits on the output, so the stored words stay the kit's and
  // the macro is the kit's model whenever queue_stuck is low.
  assign A_DOUT = (msd_tb_pkg::queue_stuck && read_address == msd_tb_pkg::STUCK_ADDRESS)
                ? core_dout | (64'd1 << msd_tb_pkg::STUCK_BIT) : core_dout;

endmodule
