# ECO on the routed chip: fanout over the kit's limit and the last setup
# misses, repaired on extracted parasitics and routed incrementally
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_sram_hold_margin
set_routing_rules
set_flow_dont_use
set reports $::env(FLOW_BUILD)/reports
set results $::env(FLOW_BUILD)/results
set block [ord::get_db_block]

# As in the global route stage, the reply pads' functional timing is
# left to sign-off. In bist mode every path to them is bound at one core
# period, and TCK's EXTEST select reaches them through the boundary
# cells' muxes: on the release 1.2 database that path missed rpl_data[7]
# by 0.074 ns in sign-off. It gets the pad path margin here.
set_false_path -from [get_clocks core_clk] -to [get_ports {rpl_data[*] rpl_valid}]
set_pad_path_margin
set_max_delay [expr {[get_property [get_clocks core_clk] period] - $::env(PAD_PATH_MARGIN)}] -ignore_clock_latency \
  -from [get_clocks tck] -to [get_ports {rpl_data[*] rpl_valid rpl_clk}]

# Parasitics come from flow/eco_extract.tcl, run before this script on the
# same database. Extraction rewrites every wire. It drops the router's
# patches and ends some wires at SRAM and pad pins with a bend just before
# an extended end point, which detailed_route rejects as a diagonal
# (DRT-1010). It therefore never runs in the session that routes.
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_eco_$corner.spef
}

report_worst_slack -max -digits 3 > $reports/eco_before.txt
report_worst_slack -min -digits 3 >> $reports/eco_before.txt
report_check_types -max_fanout -violators >> $reports/eco_before.txt

# Snapshot of every net's pins and every cell's place and master, to find
# the nets that the edits touch.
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

# Clock nets over the kit's fanout limit of 8 get a buffer for each group
# of at most eight loads, split by place, so that every load keeps the
# same depth.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} continue
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set sorted [lsort -integer -index 0 $keyed]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach pair [lrange $sorted [expr {$group * 8}] [expr {$group * 8 + 7}]] {
      set iterm [lindex $pair 1]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name eco_clock_split_$split -net_name eco_clock_split_net_$split
    incr split
  }
}
utl::info FLW 70 "$split clock fanout buffers"

# A register clock pin far from its tree buffer can read a slew on the
# extracted wires that the placement estimate never showed: ring bank 4's
# wr_addr[1] hung on a level-8 tree net, whose buffer is already the
# largest, far from it, at 0.267 ns at the slow corner (218.65 ps at the
# typical one in sign-off). Each register clock pin over ECO_CLOCK_SLEW at
# the slow corner moves to the nearest net with fewer than eight loads
# that carries the same clock from the same source, which keeps its depth
# in the tree; a pin with no such net takes a repeater below.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The source of a clock net is the first cell upstream that is not a
# buffer, with the clone suffix taken off, so that the clones of one clock
# gate count as one source. A pin never leaves its clock gate: on the
# release 1.2 route, four detector history registers of a beam's gated
# clock moved to a leaf of the free-running tree, and the sign-off's
# equivalence check found their next states changed.
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set upstream "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set upstream [$input getNet]
      }
    }
    if {$upstream eq "NULL"} {
      break
    }
    set net $upstream
  }
  return "cell [regsub {_clone_[0-9]+$} [$inst getName] {}]"
}

set leaves [dict create]
set far {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {$driver ne "NULL" && ![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list $net [$driver getInst] $clock [clock_source $net]]
  }
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    lappend far [list $iterm $clock [get_property $pin slew_max] $pin]
  }
}
set moved 0
set stay_pins [dict create]
foreach entry $far {
  lassign $entry iterm clock slew pin
  lassign [[$iterm getInst] getLocation] x y
  set source [clock_source [$iterm getNet]]
  set own_driver [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$own_driver getLocation] own_x own_y
  set own_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf net driver leaf_clock leaf_source
    if {$leaf_clock ne $clock || $leaf_source ne $source || $net eq [$iterm getNet] || [load_count $net] >= 8} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  # A net whose driver is no nearer than the pin's own would only lengthen
  # its wire: on the first route of release 1.3 four boundary cells moved
  # 1 to 1.5 mm to a TCK leaf, and sign-off read 630 ps at their pins.
  if {$best ne "" && [lindex $best 0] >= $own_distance} {
    set best ""
  }
  if {$best eq ""} {
    utl::warn FLW 75 "[[$iterm getInst] getName]: no nearer net of $clock from $source to take its clock pin"
    dict lappend stay_pins [[$iterm getNet] getName] $pin
    continue
  }
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [lindex $best 1]
  utl::info FLW 74 "[[$iterm getInst] getName]: clock pin at [format %.3f $slew] ns moves from $from to [[lindex $best 1] getName], [format %.1f [ord::dbu_to_microns [lindex $best 0]]] um away"
  incr moved
}

# The far pins that stay on a net take a repeater, ECO_CLOCK_REPEATER,
# placed halfway in Manhattan distance between the net's driver and the
# farthest of them, so that each wire is about half as long. On release
# 1.3, four boundary cells hung 0.6 to 1.1 mm from their TCK leaf buffer,
# already the largest, and read up to 184.02 ps at the typical corner in
# sign-off (limit 150).
set repeated 0
dict for {name pins} $stay_pins {
  set net [$block findNet $name]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set farthest -1
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_x $x
      set far_y $y
    }
  }
  set x [ord::dbu_to_microns [expr {($driver_x + $far_x) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $far_y) / 2}]]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_REPEATER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clock_repeater_$repeated -net_name eco_clock_repeater_net_$repeated
  utl::info FLW 77 "$name: [llength $pins] far clock pins take a repeater at ($x, $y), [format %.1f [ord::dbu_to_microns $farthest]] um from the driver to the farthest"
  incr repeated
}

# Data nets over the limit, antenna diodes counted, and the last setup misses.
# Repair leaves a net held by case analysis alone, so test_mode is freed
# with scan_en. On the first route of release 1.3 the test_mode pad drove
# its twelve gate loads, spread over 1.6 mm, at 1.426 ns of slew at the slow
# corner, against the limit of 1.2 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_margined
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.02 -skip_pin_swap

# A gate on an output pad path can be left driving a long wire that the
# estimates never showed. On the release 1.2 route, the boundary cell's
# o21ai_1 in front of spi_miso drove 0.113 pF in 1.54 ns, and repair could
# not rebuffer it (RSZ-0075), which left spi_miso 0.43 ns short. A gate on
# such a path that takes more than PAD_GATE_DELAY gets a buffer beside it
# for its whole load, and repair runs again.
set slow_gates {}
foreach port {spi_miso bist_done} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -corner slow] 0]
  if {$path eq "" || [get_property $path slack] >= 0.0} continue
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [lindex [get_cells -quiet -of_objects $pin] 0]
    if {$previous ne "" && $cell ne "" && [get_property $pin direction] eq "output"
        && ![string match sg13g2_IOPad* [get_property $cell ref_name]]
        && ![string match sg13g2_buf_* [get_property $cell ref_name]]
        && $arrival - $previous > $::env(PAD_GATE_DELAY)} {
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      lappend slow_gates [list $port [get_full_name $cell] [get_full_name $pin] [expr {$arrival - $previous}] $x $y]
    }
    set previous $arrival
  }
}
set buffered 0
foreach gate $slow_gates {
  lassign $gate port cell_name pin_name delay x y
  insert_buffer -buffer_cell $::env(PAD_GATE_BUFFER) -net [get_nets -of_objects [get_pins $pin_name]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_pad_buffer_$buffered -net_name eco_pad_net_$buffered
  utl::info FLW 76 "$port: $cell_name took [format %.3f $delay] ns, buffered"
  incr buffered
}
if {$buffered > 0} {
  repair_timing -setup -setup_margin 0.02 -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold repair can leave an endpoint short: with TCK's balance cells in the
# tree, boundary cell 26 stayed at -0.015 ns at the fast corner through
# every stage. Each TCK endpoint still below zero gets a delay cell in
# front of its data pin, since a 100 ns period leaves room for it. A short
# endpoint of any other clock is only reported.
set short {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
    -slack_max 0.0] {
  lappend short [list [get_full_name [get_property $path_end endpoint]] \
    [get_name [get_property $path_end endpoint_clock]] [get_property $path_end slack]]
}
set delayed 0
foreach entry $short {
  lassign $entry name clock slack
  if {$clock ne "tck" || [llength [get_pins -quiet $name]] != 1} {
    utl::warn FLW 73 "$name ($clock): hold [format %.3f $slack] ns left"
    continue
  }
  set pin [get_pins $name]
  insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_hold_delay_$delayed -net_name eco_hold_delay_net_$delayed
  incr delayed
}
utl::info FLW 72 "$delayed hold endpoints take a delay cell"
detailed_placement
check_placement -verbose
global_connect

# Wires of every net whose pins changed or moved are routed again, and so
# are those of every trunk net. Read back from the database, the trunk
# wires gave the router 10,277 violations at their pins (nearly all of
# them spacing) on the unchanged routed chip, and a second iteration left
# them as they were. Routed afresh from their guides, the same nets came
# out clean.
apply_trunk_rule $reports/clock_trunk_nets_eco.txt
set rerouted 0
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]}]
  if {!$touched && [$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  if {!$touched} {
    incr trunk
  }
}
utl::info FLW 71 "$rerouted nets to route again, $trunk of them trunk nets that the edits left alone"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas -report_file $reports/eco_antennas_$round.txt] > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $reports/eco_antennas.txt

write_db $results/5_3_eco.odb
