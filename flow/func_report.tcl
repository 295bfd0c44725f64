# Functional timing on the global route after the shift-mode hold repair
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/5_2_shift.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_rules

# as in the global route stage, the reply pads are left to sign-off
set_false_path -to [get_ports {rpl_data[*] rpl_valid}]
set reports $::env(FLOW_BUILD)/reports

global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_tns -digits 3 > $reports/shift_func_tns.txt
report_wns -digits 3 >> $reports/shift_func_tns.txt
report_worst_slack -max -digits 3 >> $reports/shift_func_tns.txt
report_worst_slack -min -digits 3 >> $reports/shift_func_tns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $reports/shift_func_tns.txt
report_checks -path_delay max -from [get_ports {smp_data[*] smp_frame}] -group_path_count 3 -format end -digits 3 >> $reports/shift_func_tns.txt
report_checks -path_delay min -corner fast -from [get_ports {smp_data[*] smp_frame}] -group_path_count 3 -format end -digits 3 >> $reports/shift_func_tns.txt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/groute_electrical.txt
