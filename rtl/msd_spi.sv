// SPI mode 0 slave, oversampled by the core clock.
// The pins are synchronized and SCLK edges are found from the synchronized
// copy, so the frame logic runs on core_clk alone. A read is issued when the
// eighth bit is in, and its data is shifted out on the following falling
// edges. A write is issued when CS rises after exactly 24 rising edges, so
// that a long frame can still be ignored.
module msd_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        reg_read,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [4:0] HEADER_BITS = 5'd8;
  localparam logic [4:0] FRAME_BITS = 5'd24;
  localparam logic [4:0] TOO_LONG = 5'd25;

  logic sclk_sync;
  logic cs_n_sync;
  logic mosi_sync;
  logic sclk_last;
  logic cs_n_last;
  logic sclk_rise;
  logic sclk_fall;
  logic frame_end;
  logic [4:0] edge_count;
  logic [15:0] shift_in;
  logic [7:0] header;
  logic read_load;
  logic [15:0] shift_out;
  logic miso_enable;

  // Pin synchronizers, idle values at reset
  msd_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b010)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, spi_cs_n, spi_mosi}),
    .q     ({sclk_sync, cs_n_sync, mosi_sync})
  );

  // Edge detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      cs_n_last <= 1'b1;
    end else begin
      sclk_last <= sclk_sync;
      cs_n_last <= cs_n_sync;
    end
  end

  assign sclk_rise = sclk_sync & ~sclk_last & ~cs_n_sync;
  assign sclk_fall = ~sclk_sync & sclk_last & ~cs_n_sync;
  assign frame_end = cs_n_sync & ~cs_n_last;

  // Rising edge count, held at 25 for any longer frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= '0;
    end else if (cs_n_sync) begin
      edge_count <= '0;
    end else if (sclk_rise && edge_count != TOO_LONG) begin
      edge_count <= edge_count + 5'd1;
    end
  end

  // MOSI shift and header capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= '0;
      header <= '0;
    end else if (sclk_rise) begin
      shift_in <= {shift_in[14:0], mosi_sync};
      if (edge_count == HEADER_BITS - 5'd1) begin
        header <= {shift_in[6:0], mosi_sync};
      end
    end
  end

  assign reg_addr = header[6:0];
  assign reg_wdata = shift_in;

  // Register bus strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read <= 1'b0;
      read_load <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      reg_read <= sclk_rise && edge_count == HEADER_BITS - 5'd1 && !shift_in[6];
      read_load <= reg_read;
      reg_write <= frame_end && edge_count == FRAME_BITS && header[7];
    end
  end

  // MISO shift, one bit per falling edge after the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
      spi_miso <= 1'b0;
    end else if (cs_n_sync) begin
      shift_out <= '0;
      spi_miso <= 1'b0;
    end else if (read_load) begin
      shift_out <= reg_rdata;
    end else if (sclk_fall) begin
      if (edge_count >= HEADER_BITS && edge_count < FRAME_BITS) begin
        spi_miso <= shift_out[15];
        shift_out <= {shift_out[14:0], 1'b0};
      end else begin
        spi_miso <= 1'b0;
      end
    end
  end

  // The enable is also gated by the raw CS pin, so that MISO is released
  // as soon as CS rises instead of three core cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_enable <= 1'b0;
    end else begin
      miso_enable <= ~cs_n_sync;
    end
  end

  assign spi_miso_oe = miso_enable & ~spi_cs_n;

endmodule
