# Netlist, kit Liberty, SPEF and one mode's SDC of the views, read by OpenSTA
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design nkongsamba
read_spef $::env(VIEWS_SPEF)

# Every driver must have parasitics unless its net has no wire. That leaves
# outputs with no net or no load (the tree builder's dummy loads among them)
# and the port nets, where each pad meets its bond pad by overlap.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [sta::redirect_string_end] "\n"]
set unannotated {}
set partial -1
set section ""
foreach line $report {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
if {$partial < 0} {
  puts "FAIL no annotation report for $::env(VIEWS_SPEF)"
  exit 1
}

set port_nets 0
set unloaded 0
set missing {}
foreach name $unannotated {
  if {[get_ports -quiet $name] ne ""} {
    incr port_nets
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} {
    incr unloaded
  } elseif {[get_ports -quiet -of_objects $net] ne ""} {
    incr port_nets
  } elseif {[get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
foreach name [lrange $missing 0 9] {
  puts "FAIL no parasitics for the net of $name"
}
if {[llength $missing] > 0 || $partial > 0} {
  puts "FAIL [llength $missing] driven nets without parasitics, $partial partly annotated"
  exit 1
}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set slacks [sta::redirect_string_end]
puts -nonewline $slacks
if {![regexp {worst slack max (\S+)} $slacks -> setup] || ![regexp {worst slack min (\S+)} $slacks -> hold]} {
  puts "FAIL no worst slack for $mode"
  exit 1
}
report_tns -digits 3
report_checks -path_delay min_max -format end -group_path_count 3 -digits 3

puts "views readback: $mode at $corner, setup $setup ns, hold $hold ns;\
  [llength $unannotated] drivers without parasitics, all on nets without wire\
  ($port_nets port nets, $unloaded outputs without load)"
puts "views readback passed"
