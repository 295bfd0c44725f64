# Worst paths of the synthesized lane at the slow corner
set out $::env(OUT)
set period 8.333
set margin 1.0

read_liberty $::env(LIBERTY)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/msd_lane.v
link_design msd_lane

# core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks core_clk]

# ports face registers of the ring, dispatcher and result stage
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0.5 -clock core_clk $inputs
set_output_delay 0.5 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.01 [all_outputs]

# resets are not buffered yet
set_false_path -from [get_ports {rst_n dp_rst_n}]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout}
report_wns
report_tns
check_setup -verbose -unconstrained_endpoints

set slack [sta::worst_slack -max]
puts "lane_sta: worst slack [format %.2f $slack] ns at $period ns"
if {$slack < $margin} {
  puts "lane_sta: the lane misses the $margin ns margin"
  exit 1
}
