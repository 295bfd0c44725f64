# Final netlists of the chip, with and without supply pins
read_db $::env(FLOW_BUILD)/results/6_final.odb
set block [ord::get_db_block]

# Fill and decap cells have no function, so they leave this session's copy
# of the chip, which is never written back. The pad ring's fillers stay,
# because they carry the ring's supplies.
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 62 "$removed fill and decap cells left out"

write_verilog $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
