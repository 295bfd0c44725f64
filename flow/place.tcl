# Global placement with timing-driven repair, then legal placement
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/2_floorplan.odb
read_sdc constraints/func.sdc
set_routing_rules
set_flow_dont_use
set reports $::env(FLOW_BUILD)/reports

# The pads' own nets lie outside the core, so they get no buffers.
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *] {
  set_dont_touch [get_nets -quiet -of_objects [get_pins -of_objects $inst]]
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# electrical repair, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
report_tns -digits 3 > $reports/place_tns.txt
report_wns -digits 3 >> $reports/place_tns.txt
report_worst_slack -max -digits 3 >> $reports/place_tns.txt
report_worst_slack -min -digits 3 >> $reports/place_tns.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_design_area
report_cell_usage

# congestion from a quick global route
global_route -allow_congestion -congestion_iterations 2 -congestion_report_file $reports/place_congestion.rpt -verbose

write_db $::env(FLOW_BUILD)/results/3_place.odb
write_def $::env(FLOW_BUILD)/results/3_place.def
