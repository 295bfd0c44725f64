# Slew repair on the routed chip's extracted parasitics
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/5_4_antenna.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_rules
set_flow_dont_use
set reports $::env(FLOW_BUILD)/reports
set results $::env(FLOW_BUILD)/results
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_antenna_$corner.spef
}

# The ECO repairs slew on parasitics extracted before its own edits, and
# the wires that it routes again are never read. On r26 a lane fetch
# sg13g2_o21ai_1 kept 350 um of wire to g_bank[0].addr_q[3] and read 3.106
# ns at the slow corner in sign-off, against the kit's 2.507 ns. Every
# driver over the limit less REPAIR_SLEW_MARGIN percent takes a buffer
# beside it for its whole load.
set limit_scale [expr {1.0 - $::env(REPAIR_SLEW_MARGIN) / 100.0}]
set_max_transition [expr {$::env(SLEW_LIMIT) * $limit_scale}] [current_design]
report_check_types -max_slew -max_capacitance -violators > $reports/slew_before.txt

set drivers [dict create]
set report [open $reports/slew_before.txt]
foreach line [split [read $report] "\n"] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    utl::error FLW 85 "unparsed slew report line: $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {"\\" ""} $name]]
  }
  if {[llength $pin] != 1 && [llength [get_ports -quiet $name]] == 1} {
    utl::warn FLW 86 "$name: [format %.3f $slew] ns at a chip port, left"
    continue
  }
  if {[llength $pin] != 1} {
    utl::error FLW 85 "slew report pin $name not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 86 "$name: [format %.3f $slew] ns on a net that no cell drives, left"
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::warn FLW 86 "$name: [format %.3f $slew] ns on [$net getName], which reaches a chip port, left"
    continue
  }

  # clock nets are the ECO's and the tree's
  set clock_net [expr {[$net getNonDefaultRule] ne "NULL"}]
  foreach iterm [$net getITerms] {
    set load [sta::find_pin [$iterm getName]]
    if {$load ne "NULL" && $load ne "" && [get_property $load is_register_clock]} {
      set clock_net 1
    }
  }
  if {$clock_net} {
    utl::warn FLW 86 "$name: [format %.3f $slew] ns on clock net [$net getName], left"
    continue
  }
  if {![dict exists $drivers [$net getName]] || $slew > [lindex [dict get $drivers [$net getName]] 1]} {
    dict set drivers [$net getName] [list $driver $slew $name]
  }
}
close $report
utl::info FLW 87 "[dict size $drivers] nets over [format %.3f [expr {$::env(SLEW_LIMIT) * $limit_scale}]] ns to buffer"

if {[dict size $drivers] == 0} {
  write_db $results/5_5_slew_routed.odb
  exit
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_state $net]
}

remove_fillers
global_route -start_incremental

set buffered 0
dict for {name entry} $drivers {
  lassign $entry driver slew pin_name
  lassign [$driver getAvgXY] found x y
  if {[catch {insert_buffer -buffer_cell $::env(SLEW_BUFFER) -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered} message]} {
    utl::warn FLW 86 "$name: [format %.3f $slew] ns, no buffer ($message)"
    continue
  }
  utl::info FLW 88 "$name: [format %.3f $slew] ns at $pin_name, [[$driver getInst] getName] buffered"
  incr buffered
}

detailed_placement
check_placement -verbose
global_connect

# As in the ECO, the touched nets and every trunk net are routed afresh.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]}]
  if {!$touched && [$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 89 "$buffered buffers inserted, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/slew_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $reports/slew_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas -report_file $reports/slew_antennas_$round.txt] > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/slew_drc_$round.rpt -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $reports/slew_antennas.txt

write_db $results/5_5_slew_routed.odb
