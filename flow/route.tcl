# Fill cells, then detailed route with antenna repair
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/5_2_shift.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_rules
set reports $::env(FLOW_BUILD)/reports

# Plain fill cells only, placed before the router so that it sees them.
# Decap cells are left out, because they break the Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Antennas that the router's wiring leaves get diodes, and the changed nets
# are routed again, at most three times.
set round 0
while {[check_antennas -report_file $reports/route_antennas_$round.txt] > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/route_drc_$round.rpt \
    -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $reports/route_antennas.txt

write_db $::env(FLOW_BUILD)/results/5_route.odb
