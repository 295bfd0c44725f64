# Quick global route of the placed chip, to read congestion
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/3_place.odb
read_sdc constraints/func.sdc
set_routing_rules
set reports $::env(FLOW_BUILD)/reports

global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/groute_congestion.rpt -verbose

# Only core_clk is read here. The clock-pad and reply-pad paths read wrong
# until the tree is built, as in placement.
estimate_parasitics -global_routing
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 3 > $reports/groute_core_end.txt
report_worst_slack -min -digits 3 > $reports/groute_hold.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $reports/groute_hold.txt
