# Parasitics of the routed chip for the ECO, in a session of their own
read_db $::env(FLOW_BUILD)/results/5_route.odb
set results $::env(FLOW_BUILD)/results

# Parasitics from the kit's extraction rules, with the cut resistances of
# the technology LEF. The slow and fast corners scale the capacitance by
# 1.12 and 0.88, as the sign-off does.
foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 single_model
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $results/5_3_eco_extracted.spef

foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $results/5_3_eco_extracted.spef]
  set out [open $results/5_3_eco_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT } $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
}
