# Hold in scan shift, repaired on the global route with the shift mode's constraints
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/5_1_groute.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_routing_rules
set_flow_dont_use
set reports $::env(FLOW_BUILD)/reports

global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_worst_slack -min -digits 3 > $reports/shift_hold_before.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $reports/shift_hold_before.txt

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
# as in the global route stage, overflow left by the incremental route
# is routed again from scratch
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/shift_hold_congestion.rpt} message]} {
  utl::warn FLW 92 "incremental route: $message, global route again"
  global_route -congestion_iterations 30 -congestion_report_file $reports/shift_hold_congestion_final.rpt -verbose
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -min -digits 3 > $reports/shift_hold.txt
report_worst_slack -max -digits 3 >> $reports/shift_hold.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $reports/shift_hold.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $reports/shift_hold.txt

write_db $::env(FLOW_BUILD)/results/5_2_shift.odb
