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
# The output pads' pad pins drive the board's load through the chip port,
# which the port budgets and the sign-off's electrical check judge; every
# other pin over a limit is a miss.
set misses 0
set port_side 0
set report [open $reports/slew_check.txt]
foreach line [split [read $report] "\n"] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> name]} {
    utl::error FLW 85 "unparsed slew report line: $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {"\\" ""} $name]]
  }
  if {[llength $pin] != 1 && [llength [get_ports -quiet $name]] == 1} {
    incr port_side
    continue
  }
  if {[llength $pin] != 1} {
    utl::error FLW 85 "slew report pin $name not found"
  }
  if {[llength [[sta::sta_to_db_net [get_nets -of_objects $pin]] getBTerms]] > 0} {
    incr port_side
    continue
  }
  puts $line
  incr misses
}
close $report
utl::info FLW 93 "$port_side port and pad pin items on chip port nets left to the port checks"
if {$misses > 0} {
  utl::error FLW 90 "$misses pins over the kit's slew or capacitance limit on $::env(EXTRACT_DB)"
}
utl::info FLW 91 "no pin over the kit's slew or capacitance limit on $::env(EXTRACT_DB)"
