// Sample ring: eight banks, two a beam, read by the lane on that beam
module msd_ring
  import msd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ring_wr_en,
  input  logic [2:0]           ring_wr_bank,
  input  logic [8:0]           ring_wr_addr,
  input  logic [31:0]          ring_wr_data,

  input  logic [2*LANES-1:0]   rd_beam,
  input  logic [LANES-1:0]     rd_even_req,
  input  logic [9*LANES-1:0]   rd_even_addr,
  input  logic [LANES-1:0]     rd_odd_req,
  input  logic [9*LANES-1:0]   rd_odd_addr,

  output logic [8*32-1:0]      bank_rdata,
  output logic [7:0]           bank_rvalid,
  output logic [8*9-1:0]       bank_raddr,

  input  logic                 bist_en,
  input  logic                 bist_op,
  input  logic                 bist_write,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_value,
  input  logic                 bist_check,
  input  logic                 bist_clear,
  output logic [7:0]           bist_fail
);

  for (genvar k = 0; k < 8; k++) begin : g_bank

    // read request of the lane on this bank's beam
    // The dispatcher keeps two lanes off one beam, so at most one term
    // of the OR is ever active.
    logic       bank_wr_en;
    logic       bank_rd_en;
    logic [8:0] bank_rd_addr;

    assign bank_wr_en = ring_wr_en && ring_wr_bank == 3'(k);

    always_comb begin
      bank_rd_en = 1'b0;
      bank_rd_addr = '0;
      for (int l = 0; l < LANES; l++) begin
        if (rd_beam[2*l +: 2] == 2'(k / 2)) begin
          if (k % 2 == 0) begin
            bank_rd_en = bank_rd_en | rd_even_req[l];
            bank_rd_addr = bank_rd_addr | ({9{rd_even_req[l]}} & rd_even_addr[9*l +: 9]);
          end else begin
            bank_rd_en = bank_rd_en | rd_odd_req[l];
            bank_rd_addr = bank_rd_addr | ({9{rd_odd_req[l]}} & rd_odd_addr[9*l +: 9]);
          end
        end
      end
    end

    msd_sram_sp512x32 u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .wr_en        (bank_wr_en),
      .wr_addr      (ring_wr_addr),
      .wr_data      (ring_wr_data),
      .rd_en        (bank_rd_en),
      .rd_addr      (bank_rd_addr),
      .rd_data      (bank_rdata[32*k +: 32]),
      .rd_valid     (bank_rvalid[k]),
      .rd_data_addr (bank_raddr[9*k +: 9]),
      .bist_en      (bist_en),
      .bist_op      (bist_op),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[k])
    );

  end

endmodule
