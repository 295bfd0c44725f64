// TAP probe of the padded chip: what the pads show of the IR, the data registers and the boundary order
`timescale 1ns/1ps
module tap_probe_tb;

  localparam int INPUTS = 19;
  localparam int OUTPUTS = 12;
  localparam int MISO = 11;
  localparam int SCAN = 256;

  logic [7:0] smp_data;
  logic       smp_frame;
  logic       smp_clk;
  logic       clk;
  logic       rst_n;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       pps;
  logic       downlink_ready;
  logic       test_mode;
  logic       scan_en;
  logic       jtag_tck = 1'b0;
  logic       jtag_tms = 1'b1;
  logic       jtag_tdi = 1'b0;
  logic       jtag_trst_n = 1'b1;

  wire [7:0] rpl_data;
  wire       rpl_valid;
  wire       rpl_clk;
  wire       spi_miso;
  wire       jtag_tdo;
  wire       bist_done;

  nkongsamba dut (.*);

  // input pads, in the order of input_name
  logic [INPUTS-1:0] in_value = '0;

  assign smp_data = in_value[7:0];
  assign smp_frame = in_value[8];
  assign smp_clk = in_value[9];
  assign clk = in_value[10];
  assign rst_n = in_value[11];
  assign spi_sclk = in_value[12];
  assign spi_cs_n = in_value[13];
  assign spi_mosi = in_value[14];
  assign pps = in_value[15];
  assign downlink_ready = in_value[16];
  assign test_mode = in_value[17];
  assign scan_en = in_value[18];

  function automatic string input_name(input int index);
    if (index < 8) return $sformatf("smp_data[%0d]", index);
    case (index)
      8:  return "smp_frame";
      9:  return "smp_clk";
      10: return "clk";
      11: return "rst_n";
      12: return "spi_sclk";
      13: return "spi_cs_n";
      14: return "spi_mosi";
      15: return "pps";
      16: return "downlink_ready";
      17: return "test_mode";
      default: return "scan_en";
    endcase
  endfunction

  function automatic string output_name(input int index);
    if (index < 8) return $sformatf("rpl_data[%0d]", index);
    case (index)
      8:  return "rpl_valid";
      9:  return "rpl_clk";
      10: return "bist_done";
      default: return "spi_miso";
    endcase
  endfunction

  function automatic logic [OUTPUTS-1:0] read_outputs();
    return {spi_miso, bist_done, rpl_clk, rpl_valid, rpl_data};
  endfunction

  int errors = 0;

  task automatic error(input string message);
    $display("probe error %s", message);
    errors++;
  endtask

  // One TCK cycle of 100 ns. TMS and TDI change while TCK is low, and TDO
  // is read just before the rising edge, since the TAP moves it on the
  // falling edge.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #40;
    tdo = jtag_tdo;
    #10;
    jtag_tck = 1'b1;
    #50;
    jtag_tck = 1'b0;
  endtask

  task automatic tck_move(input logic tms);
    logic ignored;
    tck_cycle(tms, 1'b0, ignored);
  endtask

  // scans start and end in Run-Test/Idle
  task automatic dr_scan(input int bits, input logic [SCAN-1:0] din, output logic [SCAN-1:0] dout);
    logic bit_out;
    dout = '0;
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, din[i], bit_out);
      dout[i] = bit_out;
    end
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  task automatic ir_scan(input int bits, input logic [SCAN-1:0] din, output logic [SCAN-1:0] dout);
    logic bit_out;
    dout = '0;
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, din[i], bit_out);
      dout[i] = bit_out;
    end
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  int ir_length;

  task automatic load(input logic [3:0] code);
    logic [SCAN-1:0] ignored;
    ir_scan(ir_length, SCAN'(code), ignored);
  endtask

  // A single 1 enters behind 64 zeros and leaves after the register's length.
  function automatic int marker_length(input logic [SCAN-1:0] dout, input int bits);
    int last;
    last = -1;
    for (int i = 0; i < bits; i++) if (dout[i] === 1'b1) last = i;
    if (last < 64) return -1;
    for (int i = last - 64; i < last; i++) if (dout[i] !== 1'b0) return -1;
    return last - 64;
  endfunction

  function automatic string bits_lsb_last(input logic [SCAN-1:0] value, input int bits);
    string text;
    text = "";
    for (int i = bits - 1; i >= 0; i--) text = {text, $sformatf("%b", value[i])};
    return text;
  endfunction

  logic [SCAN-1:0] din;
  logic [SCAN-1:0] dout;
  logic [SCAN-1:0] captured;
  int length [16];
  bit drives [16];
  int boundary_length;
  logic [3:0] sample_code;
  logic [3:0] extest_code;
  logic [OUTPUTS-1:0] base [2];
  logic [OUTPUTS-1:0] walked;
  logic [SCAN-1:0] capture_base [2];
  int cell_kind [SCAN];
  int cell_pad [SCAN];
  logic cell_disable [SCAN];

  localparam int KIND_NONE = 0;
  localparam int KIND_INPUT = 1;
  localparam int KIND_OUTPUT = 2;
  localparam int KIND_CONTROL = 3;

  task automatic claim(input int cell_index, input int kind, input int pad, input string name);
    if (cell_kind[cell_index] != KIND_NONE && (cell_kind[cell_index] != kind || cell_pad[cell_index] != pad)) begin
      error($sformatf("cell %0d answers for %s and for an earlier pad", cell_index, name));
    end
    cell_kind[cell_index] = kind;
    cell_pad[cell_index] = pad;
  endtask

  initial begin
    // core in reset with a few clock edges, then every clock stopped
    in_value = '0;
    repeat (8) begin
      #10 in_value[10] = 1'b1;
      in_value[9] = 1'b1;
      #10 in_value[10] = 1'b0;
      in_value[9] = 1'b0;
    end

    // TAP reset by jtag_trst_n, then Run-Test/Idle
    #10 jtag_trst_n = 1'b0;
    #200 jtag_trst_n = 1'b1;
    #100;
    tck_move(1'b0);

    // IDCODE is the instruction after reset
    dr_scan(32, '0, dout);
    $display("probe idcode %08h", dout[31:0]);

    // instruction register length and the Capture-IR value
    din = '0;
    din[64] = 1'b1;
    ir_scan(96, din, dout);
    ir_length = marker_length(dout, 96);
    $display("probe ir_length %0d", ir_length);
    if (ir_length != 4) begin
      error($sformatf("instruction register of %0d bits, the probe handles 4", ir_length));
      $display("tap_probe: stopped, %0d errors", errors);
      $finish;
    end
    $display("probe capture_ir %s", bits_lsb_last(dout, 4));

    // each code: data register length, captured bits, and whether the
    // register drives the output pads
    for (int code = 0; code < 16; code++) begin
      load(4'(code));
      din = '0;
      din[64] = 1'b1;
      dr_scan(200, din, dout);
      length[code] = marker_length(dout, 200);
      captured = dout;
      drives[code] = 1'b0;
      if (length[code] >= 8) begin
        dr_scan(length[code], '0, dout);
        base[0] = read_outputs();
        dr_scan(length[code], '1, dout);
        base[1] = read_outputs();
        drives[code] = (base[0][MISO-1:0] === '0) && (base[1][MISO-1:0] === '1);
      end
      if (length[code] > 0 && length[code] <= 32) begin
        $display("probe instruction %04b length %0d drives %0d capture %s", 4'(code), length[code], drives[code],
                 bits_lsb_last(captured, length[code]));
      end else begin
        $display("probe instruction %04b length %0d drives %0d", 4'(code), length[code], drives[code]);
      end
    end

    // The boundary register is the one that drives the pads under the
    // lowest such code, and another code of the same length observes them.
    boundary_length = 0;
    extest_code = 4'bxxxx;
    sample_code = 4'bxxxx;
    for (int code = 15; code >= 0; code--) begin
      if (drives[code]) begin
        extest_code = 4'(code);
        boundary_length = length[code];
      end
    end
    for (int code = 15; code >= 0; code--) begin
      if (boundary_length > 0 && length[code] == boundary_length && !drives[code]) sample_code = 4'(code);
    end
    $display("probe boundary_length %0d", boundary_length);
    if (boundary_length < 8 || boundary_length > SCAN - 64 || $isunknown(extest_code) || $isunknown(sample_code)) begin
      error("no boundary register with both a driving and an observing code");
      $display("tap_probe: stopped, %0d errors", errors);
      $finish;
    end

    for (int cell_index = 0; cell_index < boundary_length; cell_index++) begin
      cell_kind[cell_index] = KIND_NONE;
      cell_pad[cell_index] = -1;
      cell_disable[cell_index] = 1'bx;
    end

    // Output cells: one cell flipped at a time from all zeros and from all
    // ones under the driving code. A cell that moves a pad drives it, and
    // one that floats spi_miso enables it.
    load(extest_code);
    for (int round = 0; round < 2; round++) begin
      dr_scan(boundary_length, round ? '1 : '0, dout);
      base[round] = read_outputs();
      for (int cell_index = 0; cell_index < boundary_length; cell_index++) begin
        din = round ? '1 : '0;
        din[cell_index] = !din[cell_index];
        dr_scan(boundary_length, din, dout);
        walked = read_outputs();
        for (int pad = 0; pad < OUTPUTS; pad++) begin
          if ((walked[pad] === 1'bz) != (base[round][pad] === 1'bz)) begin
            claim(cell_index, KIND_CONTROL, pad, output_name(pad));
            cell_disable[cell_index] = (walked[pad] === 1'bz) ? din[cell_index] : !din[cell_index];
          end else if (walked[pad] !== base[round][pad]) begin
            if (walked[pad] !== din[cell_index]) error($sformatf("cell %0d drives %s inverted or unknown", cell_index, output_name(pad)));
            claim(cell_index, KIND_OUTPUT, pad, output_name(pad));
          end
        end
      end
    end

    // Input cells: one pad flipped at a time from all low and from all high
    // under the observing code, read on the cells that drive nothing.
    load(sample_code);
    for (int round = 0; round < 2; round++) begin
      in_value = round ? '1 : '0;
      #10;
      dr_scan(boundary_length, '0, dout);
      capture_base[round] = dout;
      for (int pad = 0; pad < INPUTS; pad++) begin
        int moved;
        moved = 0;
        in_value = round ? '1 : '0;
        in_value[pad] = !in_value[pad];
        #10;
        dr_scan(boundary_length, '0, dout);
        for (int cell_index = 0; cell_index < boundary_length; cell_index++) begin
          if (cell_kind[cell_index] == KIND_OUTPUT || cell_kind[cell_index] == KIND_CONTROL) continue;
          if (dout[cell_index] !== capture_base[round][cell_index]) begin
            if (dout[cell_index] !== in_value[pad]) error($sformatf("cell %0d captures %s inverted or unknown", cell_index, input_name(pad)));
            claim(cell_index, KIND_INPUT, pad, input_name(pad));
            moved++;
          end
        end
        if (moved > 1) error($sformatf("%s moves %0d cells", input_name(pad), moved));
      end
    end
    in_value = '0;

    for (int pad = 0; pad < INPUTS; pad++) begin
      bit seen;
      seen = 1'b0;
      for (int cell_index = 0; cell_index < boundary_length; cell_index++) begin
        if (cell_kind[cell_index] == KIND_INPUT && cell_pad[cell_index] == pad) seen = 1'b1;
      end
      if (!seen) $display("probe unobserved %s", input_name(pad));
    end
    for (int pad = 0; pad < OUTPUTS; pad++) begin
      bit seen;
      seen = 1'b0;
      for (int cell_index = 0; cell_index < boundary_length; cell_index++) begin
        if (cell_kind[cell_index] == KIND_OUTPUT && cell_pad[cell_index] == pad) seen = 1'b1;
      end
      if (!seen) $display("probe undriven %s", output_name(pad));
    end

    for (int cell_index = 0; cell_index < boundary_length; cell_index++) begin
      case (cell_kind[cell_index])
        KIND_INPUT:   $display("probe cell %0d input %s", cell_index, input_name(cell_pad[cell_index]));
        KIND_OUTPUT:  $display("probe cell %0d output %s", cell_index, output_name(cell_pad[cell_index]));
        KIND_CONTROL: $display("probe cell %0d control %s disable %b", cell_index, output_name(cell_pad[cell_index]), cell_disable[cell_index]);
        default:      $display("probe cell %0d none", cell_index);
      endcase
    end

    $display("tap_probe: done, %0d cells, %0d errors", boundary_length, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("tap_probe: stopped by the watchdog");
    $finish;
  end

endmodule
