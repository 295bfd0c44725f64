# Slow and fast parasitics of a routed database, in a session of their own
read_db $::env(FLOW_BUILD)/results/$::env(EXTRACT_DB).odb
set prefix $::env(FLOW_BUILD)/results/$::env(EXTRACT_DB)

# The kit's extraction rules with the technology LEF's cut resistances,
# and the capacitance scaled by 1.12 and 0.88 as in the ECO
foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 single_model
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef ${prefix}_extracted.spef

foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open ${prefix}_extracted.spef]
  set out [open ${prefix}_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT } $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
}
