# Final database, DEF and netlist of the routed chip
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/5_5_slew.odb
set results $::env(FLOW_BUILD)/results

global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
# Fill cells have no function, so the netlists leave them out.
set fill_cells $::env(FILL_CELLS)
write_verilog -remove_cells $fill_cells $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/6_final_pg.v
