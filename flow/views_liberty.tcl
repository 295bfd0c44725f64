# Liberty model of the chip at its pads, one corner a session

# A second corner in the session would give every view the slow corner's
# clock-to-output, so only this corner's libraries and parasitics are read.
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/results/6_final.odb
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc flow/views_func.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name nkongsamba_$corner -cell_name nkongsamba $::env(VIEWS_LIBERTY)
