`timescale 1ns/1ps
// Activity dump of the chip bench for power analysis, bound into the bench

package netlist_activity_pkg;

  int unsigned enabled = 0;
  int unsigned enabled_most = 0;
  int unsigned macros_seen = 0;
  int unsigned rises = 0;
  realtime first_rise = -1.0;
  realtime last_fall = -1.0;

endpackage

module netlist_bist_watch (
  input logic enable_a,
  input logic enable_b
);
  import netlist_activity_pkg::*;

  logic enable;
  bit seen = 1'b0;

  assign enable = (enable_a === 1'b1) || (enable_b === 1'b1);

  always @(posedge enable) begin
    if (enabled == 0 && first_rise < 0.0) first_rise = $realtime;
    if (!seen) macros_seen++;
    seen = 1'b1;
    rises++;
    enabled++;
    if (enabled > enabled_most) enabled_most = enabled;
  end

  always @(negedge enable) begin
    if (enabled > 0) enabled--;
    // the first window only; the later BIST runs of the bench are idle
    if (enabled == 0 && last_fall < 0.0) last_fall = $realtime;
  end

endmodule

module netlist_activity;
  import netlist_activity_pkg::*;

  // one watcher on every macro's BIST enable
  bind RM_IHPSG13_1P_512x32_c2_bm_bist netlist_bist_watch u_bist_watch (.enable_a (A_BIST_EN), .enable_b (1'b0));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist netlist_bist_watch u_bist_watch (.enable_a (A_BIST_EN), .enable_b (1'b0));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist netlist_bist_watch u_bist_watch (.enable_a (A_BIST_EN), .enable_b (B_BIST_EN));

  string file_name;
  real from_ns;
  real to_ns;
  bit bist_window = 1'b0;
  bit dumping = 1'b0;
  bit stopped = 1'b0;

  task automatic start_dump();
    $dumpfile(file_name);
    $dumpvars(0, nkongsamba_tb.dut);
    dumping = 1'b1;
    $display("ACTIVITY dump starts at %0.3f ns", $realtime);
  endtask

  // Since $dumpoff does nothing in Verilator, a dumping run ends here, and a
  // plain run of the same binary must pass the bench with the same window.
  task automatic stop_dump();
    $dumpflush;
    stopped = 1'b1;
    $display("ACTIVITY dump stops at %0.3f ns", $realtime);
    $finish;
  endtask

  // BIST window: the dump stops 1 us after the enables have all fallen.
  initial begin
    bist_window = $test$plusargs("activity_bist");
    if ($value$plusargs("activity_vcd=%s", file_name)) begin
      if (bist_window) begin
        wait (enabled > 0);
        start_dump();
        forever begin
          wait (enabled == 0);
          #1000.0;
          if (enabled == 0) begin
            stop_dump();
            break;
          end
        end
      end else if ($value$plusargs("activity_from_ns=%f", from_ns)
                   && $value$plusargs("activity_to_ns=%f", to_ns)) begin
        #(from_ns);
        start_dump();
        #(to_ns - from_ns);
        stop_dump();
      end else begin
        $display("ACTIVITY ERROR: +activity_vcd needs +activity_bist or a window");
      end
    end
  end

  // Times go out in ps as well, the unit of the dump file.
  final begin
    $display("ACTIVITY macros %0d with BIST enable, at most %0d at once, %0d rises",
             macros_seen, enabled_most, rises);
    if (first_rise >= 0.0) begin
      $display("ACTIVITY bist_window_ns %0.3f %0.3f", first_rise, last_fall);
      $display("ACTIVITY bist_window_ps %0d %0d", longint'(first_rise * 1000.0), longint'(last_fall * 1000.0));
    end
    if (dumping && !stopped) $display("ACTIVITY ERROR: the bench ended inside the dump window");
  end

endmodule

bind nkongsamba_tb netlist_activity u_activity ();
