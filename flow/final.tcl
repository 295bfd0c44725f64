# Final database, DEF and netlist of the routed chip
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/5_route.odb
set results $::env(FLOW_BUILD)/results

global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_antennanp}] $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells [get_lib_cells {sg13g2_fill_*}] $results/6_final_pg.v
