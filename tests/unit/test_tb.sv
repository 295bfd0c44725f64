// Unit testbenches of the memory BIST engine, the TAP and the boundary register
`timescale 1ns/1ps

// March C- expected at the macro pins, one entry an operation
package test_march_pkg;

  localparam int OPERATIONS = 5120;

  typedef struct packed {
    logic       write;
    logic [8:0] addr;
    logic       value;
  } march_op_t;

  function automatic void build_march(ref march_op_t ops[OPERATIONS]);
    int count;
    count = 0;
    for (int addr = 0; addr < 512; addr++) begin
      ops[count++] = '{1'b1, 9'(addr), 1'b0};
    end
    for (int addr = 0; addr < 512; addr++) begin
      ops[count++] = '{1'b0, 9'(addr), 1'b0};
      ops[count++] = '{1'b1, 9'(addr), 1'b1};
    end
    for (int addr = 0; addr < 512; addr++) begin
      ops[count++] = '{1'b0, 9'(addr), 1'b1};
      ops[count++] = '{1'b1, 9'(addr), 1'b0};
    end
    for (int addr = 511; addr >= 0; addr--) begin
      ops[count++] = '{1'b0, 9'(addr), 1'b0};
      ops[count++] = '{1'b1, 9'(addr), 1'b1};
    end
    for (int addr = 511; addr >= 0; addr--) begin
      ops[count++] = '{1'b0, 9'(addr), 1'b1};
      ops[count++] = '{1'b1, 9'(addr), 1'b0};
    end
    for (int addr = 0; addr < 512; addr++) begin
      ops[count++] = '{1'b0, 9'(addr), 1'b0};
    end
  endfunction

endpackage

// BIST engine on one ring bank wrapper
module mbist_wrapper_tb;
  import msd_pkg::*;
  import test_march_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // engine
  logic              start = 1'b0;
  logic              jtag_toggle = 1'b0;
  logic              bist_en;
  logic              bist_op;
  logic              bist_write;
  logic [8:0]        bist_addr;
  logic              bist_value;
  logic              bist_check;
  logic              bist_clear;
  logic [MACROS-1:0] bist_fail_flags;
  logic              dp_hold;
  logic              bist_running;
  logic              bist_done;
  logic              bist_fail;
  logic [MACROS-1:0] bist_fail_map;

  msd_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .jtag_toggle     (jtag_toggle),
    .bist_en         (bist_en),
    .bist_op         (bist_op),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_check      (bist_check),
    .bist_clear      (bist_clear),
    .bist_fail_flags (bist_fail_flags),
    .dp_hold         (dp_hold),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_map   (bist_fail_map)
  );

  // datapath reset, built as in the core
  logic dp_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_n <= 1'b0;
    end else begin
      dp_rst_n <= !dp_hold;
    end
  end

  // Functional traffic from registers that the datapath reset clears.
  // With +bad_traffic they ignore it, which the idle check must catch.
  logic        bad_traffic;
  logic        traffic_rst_n;
  logic        wr_en;
  logic        rd_en;
  logic [8:0]  wr_addr;
  logic [8:0]  rd_addr;
  logic [31:0] wr_data;

  initial bad_traffic = $test$plusargs("bad_traffic");

  assign traffic_rst_n = bad_traffic ? rst_n : dp_rst_n;

  always_ff @(posedge clk or negedge traffic_rst_n) begin
    if (!traffic_rst_n) begin
      wr_en <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      wr_en <= ($urandom_range(3) == 0);
      rd_en <= ($urandom_range(1) == 0);
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= 9'($urandom);
    rd_addr <= 9'($urandom);
    wr_data <= $urandom;
  end

  logic [31:0] rd_data;
  logic        rd_valid;
  logic [8:0]  rd_data_addr;
  logic        wrapper_fail;

  msd_sram_sp512x32 u_wrapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .rd_data_addr (rd_data_addr),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (wrapper_fail)
  );

  assign bist_fail_flags = {{(MACROS - 1){1'b0}}, wrapper_fail};

  // macro pin monitor
  logic        pin_bist_en;
  logic        pin_men;
  logic        pin_bist_men;
  logic        pin_bist_wen;
  logic        pin_bist_ren;
  logic [8:0]  pin_bist_addr;
  logic [31:0] pin_bist_din;

  assign pin_bist_en = u_wrapper.u_macro.A_BIST_EN;
  assign pin_men = u_wrapper.u_macro.A_MEN;
  assign pin_bist_men = u_wrapper.u_macro.A_BIST_MEN;
  assign pin_bist_wen = u_wrapper.u_macro.A_BIST_WEN;
  assign pin_bist_ren = u_wrapper.u_macro.A_BIST_REN;
  assign pin_bist_addr = u_wrapper.u_macro.A_BIST_ADDR;
  assign pin_bist_din = u_wrapper.u_macro.A_BIST_DIN;

  march_op_t expected[OPERATIONS];
  int        op_count;
  int        edge_count = 0;
  int        first_en;
  int        last_en;
  int        first_hold;
  int        last_hold;
  logic      en_before = 1'b0;
  logic      busy_before = 1'b0;

  initial build_march(expected);

  // Every sample below is the value that the macro sees at this edge.
  always @(posedge clk) begin
    logic busy;
    logic en_changed;

    edge_count++;
    busy = pin_men || (pin_bist_en && pin_bist_men);
    en_changed = (pin_bist_en != en_before);

    // The enable register changes just after edge k - 1 and the macro
    // first sees it at edge k, so both edges must be idle.
    if (rst_n && en_changed && (busy || busy_before)) begin
      fail($sformatf("operation next to a BIST_EN change (before %0b, after %0b)", busy_before, busy));
    end

    // datapath reset window against the macro enable
    if (pin_bist_en && !en_before) begin
      first_en = edge_count;
    end
    if (pin_bist_en) begin
      last_en = edge_count;
    end
    if (!dp_rst_n && rst_n) begin
      if (first_hold < 0) begin
        first_hold = edge_count;
      end
      last_hold = edge_count;
    end

    // operations in March C- order
    if (pin_bist_en && pin_bist_men) begin
      if (op_count >= OPERATIONS) begin
        fail("more than 5,120 operations");
      end else begin
        if (pin_bist_wen != expected[op_count].write) begin
          fail($sformatf("op %0d: write %0b, expected %0b", op_count, pin_bist_wen, expected[op_count].write));
        end
        if (pin_bist_ren == pin_bist_wen) begin
          fail($sformatf("op %0d: read and write enables both %0b", op_count, pin_bist_wen));
        end
        if (pin_bist_addr != expected[op_count].addr) begin
          fail($sformatf("op %0d: address %0d, expected %0d", op_count, pin_bist_addr, expected[op_count].addr));
        end
        if (pin_bist_wen && (pin_bist_din != {32{expected[op_count].value}})) begin
          fail($sformatf("op %0d: data %h, expected background %0b", op_count, pin_bist_din, expected[op_count].value));
        end
      end
      op_count++;
    end

    en_before = pin_bist_en;
    busy_before = busy;
  end

  // done and fail never change on the same edge
  logic done_before = 1'b0;
  logic fail_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && (bist_done != done_before) && (bist_fail != fail_before)) begin
      fail("bist_done and bist_fail changed together");
    end
    done_before <= bist_done;
    fail_before <= bist_fail;
  end

  // one run from a register start, a JTAG toggle, or both in one cycle
  task automatic run_and_check(input bit from_register, input bit from_jtag, input bit expect_fail);
    int cycles;

    op_count = 0;
    first_en = -1;
    last_en = -1;
    first_hold = -1;
    last_hold = -1;

    @(negedge clk);
    if (from_jtag) begin
      jtag_toggle = !jtag_toggle;
    end
    if (from_register) begin
      start = 1'b1;
    end
    @(negedge clk);
    start = 1'b0;

    cycles = 0;
    while (!bist_running && cycles < 10) begin
      @(negedge clk);
      cycles++;
    end
    if (!bist_running) begin
      fail("start request did not begin a run");
      return;
    end
    if (bist_done) begin
      fail("bist_done still high during a run");
    end

    // requests during the run are ignored
    repeat (1000) @(negedge clk);
    start = 1'b1;
    jtag_toggle = !jtag_toggle;
    @(negedge clk);
    start = 1'b0;

    cycles = 0;
    while (!bist_done && cycles < 6000) begin
      @(negedge clk);
      cycles++;
    end
    if (!bist_done) begin
      fail("run did not end");
      return;
    end
    $display("run ended after %0d cycles, %0d operations", cycles + 1001, op_count);

    if (op_count != OPERATIONS) begin
      fail($sformatf("%0d operations, expected %0d", op_count, OPERATIONS));
    end
    if (first_hold != first_en - 1) begin
      fail($sformatf("datapath reset begins at edge %0d, BIST_EN rises at %0d", first_hold, first_en));
    end
    if (last_hold != last_en + 1) begin
      fail($sformatf("datapath reset ends at edge %0d, BIST_EN last high at %0d", last_hold, last_en));
    end
    if (bist_running) begin
      fail("bist_running high after the run");
    end
    if (bist_fail != expect_fail) begin
      fail($sformatf("bist_fail %0b, expected %0b", bist_fail, expect_fail));
    end
    if (bist_fail_map != {{(MACROS - 1){1'b0}}, expect_fail}) begin
      fail($sformatf("fail map %b", bist_fail_map));
    end

    // no second run from the ignored requests
    repeat (50) @(negedge clk);
    if (bist_running || !bist_done) begin
      fail("a request during the run started another");
    end
  endtask

  initial begin
    bit expect_fail;

    expect_fail = $test$plusargs("expect_fail");

    // A toggle already high when the core leaves reset is not a request.
    jtag_toggle = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    if (bist_running || dp_hold || bist_en) begin
      fail("run started by the toggle level after reset");
    end

    run_and_check(1'b1, 1'b0, expect_fail);
    run_and_check(1'b0, 1'b1, expect_fail);
    run_and_check(1'b1, 1'b1, expect_fail);

    // reset in mid-run
    op_count = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (bist_en || bist_op || dp_hold || bist_running || bist_done) begin
      fail("engine outputs not cleared by reset");
    end
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (bist_running) begin
      fail("run resumed after reset");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

// TAP, boundary register and memory BIST through JTAG on the padded chip
module chip_tb;
  import msd_pkg::*;

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // pads driven by the bench, in the order of input_names
  localparam int INPUTS = 18;
  localparam int OUTPUTS = 12;

  string input_names[INPUTS] = '{
    "smp_data[0]", "smp_data[1]", "smp_data[2]", "smp_data[3]",
    "smp_data[4]", "smp_data[5]", "smp_data[6]", "smp_data[7]",
    "smp_frame", "smp_clk", "clk", "rst_n", "spi_sclk", "spi_cs_n",
    "spi_mosi", "pps", "downlink_ready", "scan_en"
  };
  string output_names[OUTPUTS] = '{
    "rpl_data[0]", "rpl_data[1]", "rpl_data[2]", "rpl_data[3]",
    "rpl_data[4]", "rpl_data[5]", "rpl_data[6]", "rpl_data[7]",
    "rpl_valid", "rpl_clk", "bist_done", "spi_miso"
  };

  logic [INPUTS-1:0] in_value = '0;
  logic              clocks_on = 1'b0;
  logic              core_clk = 1'b0;
  logic              sample_clk = 1'b0;

  always #4.1665 core_clk = !core_clk;
  always #12.5 sample_clk = !sample_clk;

  wire [7:0] smp_data;
  wire       smp_frame;
  wire       smp_clk;
  wire [7:0] rpl_data;
  wire       rpl_valid;
  wire       rpl_clk;
  wire       clk;
  wire       rst_n;
  wire       spi_sclk;
  wire       spi_cs_n;
  wire       spi_mosi;
  wire       spi_miso;
  wire       pps;
  wire       downlink_ready;
  logic      jtag_tck = 1'b0;
  logic      jtag_tms = 1'b1;
  logic      jtag_tdi = 1'b0;
  wire       jtag_tdo;
  logic      jtag_trst_n = 1'b1;
  logic      test_mode = 1'b0;
  wire       scan_en;
  wire       bist_done;

  assign smp_data = in_value[7:0];
  assign smp_frame = in_value[8];
  assign smp_clk = clocks_on ? sample_clk : in_value[9];
  assign clk = clocks_on ? core_clk : in_value[10];
  assign rst_n = in_value[11];
  assign spi_sclk = in_value[12];
  assign spi_cs_n = in_value[13];
  assign spi_mosi = in_value[14];
  assign pps = in_value[15];
  assign downlink_ready = in_value[16];
  assign scan_en = in_value[17];

  wire [OUTPUTS-1:0] out_pad = {spi_miso, bist_done, rpl_clk, rpl_valid, rpl_data};

  nkongsamba dut (
    .smp_data       (smp_data),
    .smp_frame      (smp_frame),
    .smp_clk        (smp_clk),
    .rpl_data       (rpl_data),
    .rpl_valid      (rpl_valid),
    .rpl_clk        (rpl_clk),
    .clk            (clk),
    .rst_n          (rst_n),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .pps            (pps),
    .downlink_ready (downlink_ready),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .bist_done      (bist_done)
  );

  // pad enables, since a two-state simulator cannot show high impedance
  wire tdo_enabled = dut.u_pad_jtag_tdo.c2p_en;
  wire miso_enabled = dut.u_pad_spi_miso.c2p_en;

  // boundary cell numbers from the pad list
  int in_cell[INPUTS];
  int out_cell[OUTPUTS];
  int miso_control_cell;
  int cell_count;

  function automatic void split_csv(input string line, ref string fields[$]);
    string field;
    field = "";
    fields.delete();
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == ",") begin
        fields.push_back(field);
        field = "";
      end else if (line[index] != "\n" && line[index] != "\r") begin
        field = {field, string'(line[index])};
      end
    end
    fields.push_back(field);
  endfunction

  task automatic read_pad_list(input string path);
    int    handle;
    string line;
    string fields[$];
    string pad;
    string cells;
    string tail;
    int    first;
    int    second;
    int    found;
    bit    seen[int];

    foreach (in_cell[index]) in_cell[index] = -1;
    foreach (out_cell[index]) out_cell[index] = -1;
    miso_control_cell = -1;
    cell_count = 0;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      split_csv(line, fields);
      if (fields.size() != 8 || fields[0] == "pin" || fields[7] == "") continue;
      pad = fields[4];
      cells = fields[7];
      found = 1;
      first = cells.atoi();
      second = -1;
      for (int index = 0; index < cells.len(); index++) begin
        if (cells[index] == " ") begin
          found = 2;
          tail = cells.substr(index + 1, cells.len() - 1);
          second = tail.atoi();
        end
      end
      cell_count += found;
      if (seen.exists(first) || (found == 2 && seen.exists(second))) begin
        fail($sformatf("boundary cell of %s listed twice", pad));
      end
      seen[first] = 1'b1;
      if (found == 2) seen[second] = 1'b1;
      foreach (input_names[index]) begin
        if (input_names[index] == pad) in_cell[index] = first;
      end
      foreach (output_names[index]) begin
        if (output_names[index] == pad) out_cell[index] = first;
      end
      if (pad == "spi_miso") miso_control_cell = (found == 2) ? second : -1;
    end
    $fclose(handle);

    foreach (in_cell[index]) begin
      if (in_cell[index] < 0) fail($sformatf("no boundary cell for %s", input_names[index]));
    end
    foreach (out_cell[index]) begin
      if (out_cell[index] < 0) fail($sformatf("no boundary cell for %s", output_names[index]));
    end
    if (miso_control_cell < 0) fail("no control cell for spi_miso");
    if (cell_count != 31) fail($sformatf("%0d boundary cells in the pad list, expected 31", cell_count));
  endtask

  // TAP access, TMS and TDI change on the falling edge, TDO is read before the rising edge
  logic tdo_enabled_sampled;

  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #50;
    tdo = jtag_tdo;
    tdo_enabled_sampled = tdo_enabled;
    jtag_tck = 1'b1;
    #50;
    jtag_tck = 1'b0;
  endtask

  task automatic tms_sequence(input string bits);
    logic ignored;
    foreach (bits[index]) begin
      tck_cycle(bits[index] == "1", 1'b0, ignored);
    end
  endtask

  // From Run-Test/Idle through Shift, back to Run-Test/Idle, optionally via Pause
  task automatic shift(input bit instruction, input int length, input logic [127:0] data_in,
                       output logic [127:0] data_out, input int pause_at = -1);
    logic bit_out;
    data_out = '0;
    tms_sequence(instruction ? "1100" : "100");
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1 || index == pause_at, data_in[index], bit_out);
      if (!tdo_enabled_sampled) fail("TDO not enabled in a shift state");
      data_out[index] = bit_out;
      if (index == pause_at) begin
        tms_sequence("0001");
        if (tdo_enabled) fail("TDO enabled in Pause");
        tms_sequence("0");
      end
    end
    tms_sequence("10");
    #60;
    if (tdo_enabled) fail("TDO enabled in Run-Test/Idle");
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [127:0] captured;
    shift(1'b1, 4, {124'b0, code}, captured);
    if (captured[1:0] != 2'b01) fail($sformatf("Capture-IR gave %b", captured[3:0]));
  endtask

  task automatic tap_reset_by_tms;
    tms_sequence("11111");
    tms_sequence("0");
  endtask

  // core outputs as the boundary register sees them
  logic [OUTPUTS-1:0] core_side;
  logic               core_miso_oe;

  always_comb begin
    core_side = {dut.core_spi_miso, dut.core_bist_done, dut.core_rpl_clk, dut.core_rpl_valid, dut.rpl_data_muxed};
    core_miso_oe = dut.core_spi_miso_oe;
  end

  // outputs of the core held to a pattern
  task automatic force_core(input logic [OUTPUTS-1:0] value, input logic oe);
    force dut.core_rpl_data = value[7:0];
    force dut.core_rpl_valid = value[8];
    force dut.core_rpl_clk = value[9];
    force dut.core_bist_done = value[10];
    force dut.core_spi_miso = value[11];
    force dut.core_spi_miso_oe = oe;
  endtask

  task automatic release_core;
    release dut.core_rpl_data;
    release dut.core_rpl_valid;
    release dut.core_rpl_clk;
    release dut.core_bist_done;
    release dut.core_spi_miso;
    release dut.core_spi_miso_oe;
  endtask

  function automatic logic [30:0] random_cells();
    return 31'($urandom);
  endfunction

  // captured inputs and outputs against the pads and the core
  task automatic check_capture(input logic [127:0] captured, input string where);
    foreach (in_cell[index]) begin
      if (captured[in_cell[index]] !== in_value[index]) begin
        fail($sformatf("%s: cell %0d of %s captured %b, pad %b", where, in_cell[index], input_names[index],
                       captured[in_cell[index]], in_value[index]));
      end
    end
    foreach (out_cell[index]) begin
      if (captured[out_cell[index]] !== core_side[index]) begin
        fail($sformatf("%s: cell %0d of %s captured %b, core %b", where, out_cell[index], output_names[index],
                       captured[out_cell[index]], core_side[index]));
      end
    end
    if (captured[miso_control_cell] !== core_miso_oe) begin
      fail($sformatf("%s: spi_miso control captured %b, core %b", where, captured[miso_control_cell], core_miso_oe));
    end
  endtask

  // pads driven by the boundary register
  task automatic check_driven(input logic [30:0] cells, input string where);
    foreach (out_cell[index]) begin
      if (index == 11) continue;
      if (out_pad[index] !== cells[out_cell[index]]) begin
        fail($sformatf("%s: %s is %b, cell %0d holds %b", where, output_names[index], out_pad[index],
                       out_cell[index], cells[out_cell[index]]));
      end
    end
    if (miso_enabled !== cells[miso_control_cell]) begin
      fail($sformatf("%s: spi_miso enable %b, control cell %b", where, miso_enabled, cells[miso_control_cell]));
    end
    if (cells[miso_control_cell] && spi_miso !== cells[out_cell[11]]) begin
      fail($sformatf("%s: spi_miso %b, cell %b", where, spi_miso, cells[out_cell[11]]));
    end
  endtask

  // pads in functional use
  task automatic check_functional(input string where);
    if (out_pad[10:0] !== core_side[10:0]) begin
      fail($sformatf("%s: output pads %b, core %b", where, out_pad[10:0], core_side[10:0]));
    end
    if (miso_enabled !== core_miso_oe) begin
      fail($sformatf("%s: spi_miso enable %b, core %b", where, miso_enabled, core_miso_oe));
    end
  endtask

  task automatic test_tap;
    logic [127:0] captured;
    logic [127:0] pattern;
    logic [30:0]  preload;
    logic [30:0]  update;
    logic [OUTPUTS-1:0] core_value;

    // IDCODE after TRST and after a TMS reset
    shift(1'b0, 32, '0, captured);
    if (captured[31:0] != IDCODE) fail($sformatf("IDCODE %h after TRST", captured[31:0]));
    load_instruction(4'b1111);
    tap_reset_by_tms();
    shift(1'b0, 32, '0, captured, 13);
    if (captured[31:0] != IDCODE) fail($sformatf("IDCODE %h after a TMS reset, read through Pause-DR", captured[31:0]));

    // BYPASS, and an unused code that acts as BYPASS
    for (int round = 0; round < 2; round++) begin
      load_instruction(round == 0 ? 4'b1111 : 4'b0101);
      pattern = {$urandom, $urandom, $urandom, $urandom};
      shift(1'b0, 40, pattern, captured);
      if (captured[0] !== 1'b0) fail("BYPASS did not capture 0");
      if (captured[39:1] !== pattern[38:0]) fail($sformatf("BYPASS delay wrong: %h", captured[39:0]));
    end

    // SAMPLE/PRELOAD with the clocks held and the core outputs forced
    clocks_on = 1'b0;
    in_value = INPUTS'($urandom);
    core_value = OUTPUTS'($urandom);
    force_core(core_value, 1'b1);
    load_instruction(4'b0010);
    #10;
    check_functional("SAMPLE");
    preload = random_cells();
    shift(1'b0, 31, {97'b0, preload}, captured);
    check_capture(captured, "SAMPLE");
    check_functional("after PRELOAD");

    // register length
    pattern = {$urandom, $urandom, $urandom, $urandom};
    shift(1'b0, 62, pattern, captured);
    if (captured[61:31] !== pattern[30:0]) fail("boundary register is not 31 cells long");
    shift(1'b0, 31, {97'b0, preload}, captured);

    // EXTEST drives the preloaded values, and capture still sees the pads
    load_instruction(4'b0000);
    #10;
    check_driven(preload, "EXTEST preload");
    in_value = INPUTS'($urandom);
    core_value = OUTPUTS'($urandom);
    force_core(core_value, 1'b0);
    #10;
    if (dut.u_core.smp_data !== in_value[7:0]) fail("inputs do not reach the core under EXTEST");
    check_driven(preload, "EXTEST after core change");
    for (int round = 0; round < 3; round++) begin
      update = random_cells();
      update[miso_control_cell] = round[0];
      shift(1'b0, 31, {97'b0, update}, captured);
      check_capture(captured, "EXTEST");
      check_driven(update, "EXTEST update");
      in_value = INPUTS'($urandom);
    end

    // back to functional use through IDCODE
    load_instruction(4'b0001);
    #10;
    check_functional("after EXTEST");
    release_core();

    // test-mode mux ahead of the boundary cells
    core_value = OUTPUTS'($urandom);
    force dut.core_rpl_data = core_value[7:0];
    force dut.scan_out = 4'b1010;
    test_mode = 1'b1;
    #10;
    if (rpl_data !== {core_value[7:4], 4'b1010}) fail($sformatf("test mode rpl_data %h", rpl_data));
    test_mode = 1'b0;
    #10;
    if (rpl_data !== core_value[7:0]) fail($sformatf("functional rpl_data %h", rpl_data));
    release dut.core_rpl_data;
    release dut.scan_out;

    // TRST alone returns the pads to the core
    load_instruction(4'b0000);
    jtag_trst_n = 1'b0;
    #100;
    jtag_trst_n = 1'b1;
    #100;
    check_functional("after TRST");
  endtask

  // memory BIST started through the MBIST instruction, with the datapath reset checked
  int   edge_count = 0;
  int   first_en = -1;
  int   last_en = -1;
  int   first_hold = -1;
  int   last_hold = -1;
  logic en_before = 1'b0;

  always @(posedge core_clk) begin
    logic bank_en;
    logic dp_rst_n;
    edge_count++;
    bank_en = dut.u_core.u_ring.g_bank[0].u_bank.u_macro.A_BIST_EN;
    dp_rst_n = dut.u_core.dp_rst_n;
    if (bank_en && !en_before && first_en < 0) first_en = edge_count;
    if (bank_en) last_en = edge_count;
    if (!dp_rst_n && rst_n && dut.u_core.core_rst_n) begin
      if (first_hold < 0) first_hold = edge_count;
      last_hold = edge_count;
    end
    en_before = bank_en;
  end

  // +stuck=queue or +stuck=lanes names the macros whose model has the stuck bit
  task automatic test_mbist;
    logic [127:0] captured;
    logic [MACROS-1:0] expected_map;
    logic expect_fail;
    string stuck;
    int polls;
    realtime started;

    if (!$value$plusargs("stuck=%s", stuck)) stuck = "none";
    expected_map = '0;
    if (stuck == "queue") expected_map[8 + LANES] = 1'b1;
    if (stuck == "lanes") expected_map[8 +: LANES] = '1;
    if (stuck != "none" && expected_map == '0) fail($sformatf("unknown stuck macros %s", stuck));
    expect_fail = |expected_map;
    clocks_on = 1'b1;
    in_value = '0;
    in_value[13] = 1'b1;
    in_value[16] = 1'b1;
    #300;
    in_value[11] = 1'b1;
    #500;
    first_hold = -1;
    last_hold = -1;

    load_instruction(4'b1000);
    started = $realtime;
    shift(1'b0, 2, 128'b1, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("MBIST captured %b before a run", captured[1:0]));
    polls = 0;
    do begin
      #2us;
      shift(1'b0, 2, 128'b0, captured);
      polls++;
    end while (captured[0] !== 1'b1 && polls < 60);
    if (captured[0] !== 1'b1) begin
      fail("MBIST run did not end");
      return;
    end
    $display("MBIST ended within %0.1f us of the update, status %b, map %b", ($realtime - started) / 1000.0,
             captured[1:0], dut.u_core.bist_fail_map);
    if (captured[1] !== expect_fail) fail($sformatf("bist_fail %b, expected %b", captured[1], expect_fail));
    if (dut.u_core.bist_fail_map !== expected_map) fail($sformatf("fail map %b, expected %b", dut.u_core.bist_fail_map, expected_map));
    if (bist_done !== 1'b1) fail("bist_done pad low after the run");
    if (first_hold != first_en - 1) fail($sformatf("datapath reset begins at edge %0d, bank 0 BIST_EN at %0d", first_hold, first_en));
    if (last_hold != last_en + 1) fail($sformatf("datapath reset ends at edge %0d, bank 0 BIST_EN last at %0d", last_hold, last_en));

    // a core reset alone keeps the TAP and does not start a run
    in_value[11] = 1'b0;
    #300;
    in_value[11] = 1'b1;
    #2us;
    if (dut.u_core.bist_running || bist_done) fail("core reset started a run or kept bist_done");
    shift(1'b0, 2, 128'b0, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("MBIST captured %b after a core reset", captured[1:0]));
  endtask

  initial begin
    string test;
    string pad_list;

    if (!$value$plusargs("test=%s", test)) test = "tap";
    if (!$value$plusargs("pads=%s", pad_list)) pad_list = "build/views/pads.csv";
    read_pad_list(pad_list);

    // TRST falls after time zero so that its edge resets the TAP in simulation
    #10;
    jtag_trst_n = 1'b0;
    #200;
    jtag_trst_n = 1'b1;
    #100;
    tms_sequence("0");

    if (test == "tap") begin
      test_tap();
    end else if (test == "mbist") begin
      test_mbist();
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
