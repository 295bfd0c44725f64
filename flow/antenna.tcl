# Antenna misses that the ECO's diode rounds leave, mended by gate size
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_rules
set_flow_dont_use
set reports $::env(FLOW_BUILD)/reports
set results $::env(FLOW_BUILD)/results
set block [ord::get_db_block]
set db [ord::get_db]

# A diode joins its net above Metal2, so a gate at the end of a long
# Metal2 run stays over the ratio however many diodes the ECO adds. On
# r26 the tck balance buffer clkbuf_4_4_0 (sg13g2_buf_2) kept a Metal2
# ratio of 213.94 against 200 through three rounds. The gate's cell takes
# the next drive of its kind, whose larger input gate divides the ratio.
check_antennas -report_file $reports/antenna_before.txt
set victims [dict create]
set pin_cell ""
set report [open $reports/antenna_before.txt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)/[^/\s]+\s+\((\S+)\)} $line -> cell_name master]} {
    set pin_cell [list $cell_name $master]
  } elseif {[regexp {^\s*Net:} $line]} {
    set pin_cell ""
  } elseif {[string match *VIOLATED* $line] && $pin_cell ne ""} {
    dict set victims {*}$pin_cell
  }
}
close $report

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

set resized 0
dict for {cell_name master} $victims {
  # the report escapes brackets, and the database may or may not
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} $cell_name]]
  }
  if {$inst eq "NULL" || ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> kind drive]} {
    utl::warn FLW 81 "$cell_name ($master): antenna miss left, no larger drive"
    continue
  }
  set larger ""
  foreach next {2 4 8 16} {
    if {$next > $drive && [$db findMaster ${kind}_$next] ne "NULL"} {
      set larger ${kind}_$next
      break
    }
  }
  if {$larger eq ""} {
    utl::warn FLW 81 "$cell_name ($master): antenna miss left, no larger drive"
    continue
  }
  $inst swapMaster [$db findMaster $larger]
  utl::info FLW 82 "$cell_name: $master to $larger for its gate's antenna ratio"
  incr resized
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
utl::info FLW 83 "$resized cells resized, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/antenna_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $reports/antenna_drc.rpt -droute_end_iter 64 -verbose 1
set misses [check_antennas -report_file $reports/antenna_after.txt]
utl::info FLW 84 "$misses antenna violations after the resize"

write_db $results/5_4_antenna.odb
