# Worst paths of one synthesized front-end module at the slow corner
set top $::env(TOP)
set out $::env(OUT)
set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 8.333}]
set margin 1.0

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/$top.v
link_design $top

# core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks core_clk]

# unit inputs and outputs are registers of the neighbouring unit
set inputs [delete_from_list [all_inputs] [get_ports -quiet {clk smp_clk}]]
set_input_delay 0.5 -clock core_clk $inputs
set_output_delay 0.5 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.01 [all_outputs]

# sample bus clock of the capture, asynchronous to the core
if {$top == "msd_capture"} {
  create_clock -name smp_clk -period 25.0 [get_ports smp_clk]
  set_clock_uncertainty 0.25 [get_clocks smp_clk]
  set_clock_groups -asynchronous -group core_clk -group smp_clk
  set_input_delay 11.0 -clock smp_clk [get_ports {smp_data* smp_frame}]
}

# resets are not buffered yet, so their recovery paths are left out
set_false_path -from [get_ports *rst_n]

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout}
report_wns
report_tns

# every register must sit on a clock, gated ones included
check_setup -verbose -unconstrained_endpoints -no_clock

set slack [sta::worst_slack -max]
puts "front_sta: $top worst slack [format %.2f $slack] ns at $period ns"
if {$slack < $margin} {
  puts "front_sta: $top misses the $margin ns margin"
  exit 1
}
