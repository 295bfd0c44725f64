// The sample ring holds eight banks, two a beam, each read by the lane on
// that beam. Capture writes reach the banks through one write register per
// column of a bank channel, which serves the two banks that face each other
// across the channel and drives nothing else. A write therefore takes its
// bank one cycle after it leaves the capture.
module msd_ring
  import msd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dp_rst_n,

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

  // write registers
  // Banks 4c + k and 4c + k + 2 face each other across channel c in
  // column k, with their data and address pins at the same x, and their
  // register sits between them. The registers take dp_rst_n. A write
  // still held when the BIST hold arrives is then dropped, and the banks
  // stay idle in the cycle before their BIST enable rises.
  logic [3:0][1:0]  pair_wr_en;
  logic [3:0][8:0]  pair_wr_addr;
  logic [3:0][31:0] pair_wr_data;

  for (genvar pair = 0; pair < 4; pair++) begin : g_write

    logic [1:0]  hit;
    logic [1:0]  own_wr_en;
    logic [8:0]  own_wr_addr;
    logic [31:0] own_wr_data;

    assign hit[0] = ring_wr_en && ring_wr_bank == 3'(4 * (pair / 2) + pair % 2);
    assign hit[1] = ring_wr_en && ring_wr_bank == 3'(4 * (pair / 2) + pair % 2 + 2);

    // A pair loads address and data only for a write to one of its banks.
    // Its bank pins then stay still in between, and synthesis cannot merge
    // the four registers into one.
    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        own_wr_en <= '0;
        own_wr_addr <= '0;
        own_wr_data <= '0;
      end else begin
        own_wr_en <= hit;
        if (hit != 2'b00) begin
          own_wr_addr <= ring_wr_addr;
          own_wr_data <= ring_wr_data;
        end
      end
    end

    assign pair_wr_en[pair] = own_wr_en;
    assign pair_wr_addr[pair] = own_wr_addr;
    assign pair_wr_data[pair] = own_wr_data;

  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    localparam int PAIR = 2 * (k / 4) + k % 2;
    localparam int SIDE = (k / 2) % 2;

    // read request of the lane on this bank's beam
    // The dispatcher keeps two lanes off one beam, so at most one term
    // of the OR is ever active.
    logic       bank_rd_en;
    logic [8:0] bank_rd_addr;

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
      .wr_en        (pair_wr_en[PAIR][SIDE]),
      .wr_addr      (pair_wr_addr[PAIR]),
      .wr_data      (pair_wr_data[PAIR]),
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
