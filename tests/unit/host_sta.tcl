# Quick timing of one synthesized unit at the slow corner, core clock only (openroad)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name core_clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Unit ports are taken as register-launched and register-captured
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 0.01 [all_outputs]

# No placement here, so fanout is buffered by limits alone
set_max_fanout 16 [current_design]
set_max_transition 0.75 [current_design]
repair_design

report_checks -path_delay max -group_path_count 1 -format full -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
