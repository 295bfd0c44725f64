# Slew and load of the routed chip on its own extracted parasitics
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/$::env(EXTRACT_DB).odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set reports $::env(FLOW_BUILD)/reports
set results $::env(FLOW_BUILD)/results

foreach corner {slow fast} {
  read_spef -corner $corner $results/$::env(EXTRACT_DB)_$corner.spef
}

report_check_types -max_slew -max_capacitance -violators > $reports/slew_check.txt
report_worst_slack -max -digits 3 >> $reports/slew_check.txt
report_worst_slack -min -digits 3 >> $reports/slew_check.txt
set misses 0
set report [open $reports/slew_check.txt]
foreach line [split [read $report] "\n"] {
  if {[string match *VIOLATED* $line]} {
    puts $line
    incr misses
  }
}
close $report
if {$misses > 0} {
  utl::error FLW 90 "$misses pins over the kit's slew or capacitance limit on $::env(EXTRACT_DB)"
}
utl::info FLW 91 "no pin over the kit's slew or capacitance limit on $::env(EXTRACT_DB)"
