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

# Placement gives each tie load a tie cell of its own. Here the ties of
# one kind share a cell, up to ECO_TIE_LOADS loads (the kit's fanout
# limit), where the loads lie within ECO_TIE_REACH of the group's first:
# the byte masks, BIST masks and delay selects that each SRAM holds
# constant, taken in order along its pin edge, and the reset pins of the
# registers that have none. The cell nearest the middle of its group
# stays, and the antenna diodes of the others' nets join its net. On the
# release 1.4 route (r20) 863 tie-high and 144 tie-low cells held 1,007
# loads, each its own cell, 7,308 um2 in all.
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
set tie_cells_before 0
set tie_cells_removed 0
foreach master {sg13g2_tiehi sg13g2_tielo} {
  # {macro name or "", x, y, tie cell, net}, one for each tie with one load
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    incr tie_cells_before
    set output [tie_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      lappend sinks $iterm
    }
    if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0} continue
    set sink [lindex $sinks 0]
    set key [expr {[[[$sink getInst] getMaster] isBlock] ? [[$sink getInst] getName] : ""}]
    lassign [$sink getAvgXY] ok x y
    if {!$ok} {
      lassign [[$sink getInst] getLocation] x y
    }
    lappend ties [list $key $x $y $inst $net]
  }
  set ties [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $ties]]]
  set reach [ord::microns_to_dbu $::env(ECO_TIE_REACH)]
  set taken [dict create]
  set count [llength $ties]
  for {set first 0} {$first < $count} {incr first} {
    if {[dict exists $taken $first]} continue
    lassign [lindex $ties $first] key x0 y0
    # the group: the first free tie and the nearest free ones of the same
    # key within reach, for an SRAM the next ones along its edge
    set near {}
    for {set other [expr {$first + 1}]} {$other < $count} {incr other} {
      if {[dict exists $taken $other]} continue
      lassign [lindex $ties $other] other_key x y
      if {$other_key ne $key} break
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance <= $reach} {
        lappend near [list $distance $other]
      }
    }
    set group [list $first]
    foreach pair [lsort -integer -index 0 $near] {
      if {[llength $group] >= $::env(ECO_TIE_LOADS)} break
      lappend group [lindex $pair 1]
    }
    foreach member $group {
      dict set taken $member 1
    }
    if {[llength $group] < 2} continue
    # the cell nearest the loads' middle stays
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign [lindex $ties $member] key x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mid_x [expr {$sum_x / [llength $group]}]
    set mid_y [expr {$sum_y / [llength $group]}]
    set keep ""
    foreach member $group {
      lassign [[lindex [lindex $ties $member] 3] getLocation] x y
      set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
      if {$keep eq "" || $distance < [lindex $keep 0]} {
        set keep [list $distance $member]
      }
    }
    set keep_net [lindex [lindex $ties [lindex $keep 1]] 4]
    foreach member $group {
      if {$member == [lindex $keep 1]} continue
      lassign [lindex $ties $member] key x y inst net
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $keep_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr tie_cells_removed
    }
  }
}
utl::info FLW 80 "$tie_cells_removed of $tie_cells_before tie cells removed, their loads sharing the ones that stay"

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

# A net that takes pins must stay under ECO_CLOCK_SLEW itself. Its slew on
# the extracted wires, read before any move, rises by about
# ECO_CLOCK_MOVE_SLEW for each pin it takes and by ECO_CLOCK_SLEW_PER_UM
# for each micrometre that the pin adds to the half perimeter of its cells'
# bounding box. On the release 1.4 route (r20) three pins moved onto a
# beam 2 history clone at 0.159 ns, which then read 0.236 ns at the slow
# corner and 0.152 ns at the typical one (limit 0.150); the nets that took
# pins there rose by 0.017 to 0.032 ns a pin, and by up to 0.065 ns for
# one pin that widened the box by 34 um.
proc box_of_net {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc half_perimeter {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}
proc box_with {box x y} {
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

set leaves [dict create]
set leaf_slew [dict create]
set far {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set slew [get_property $pin slew_max]
  if {$driver ne "NULL" && ![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list $net [$driver getInst] $clock [clock_source $net]]
  }
  if {![dict exists $leaf_slew [$net getName]] || $slew > [dict get $leaf_slew [$net getName]]} {
    dict set leaf_slew [$net getName] $slew
  }
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    lappend far [list $iterm $clock $slew $pin]
  }
}
set moved 0
set refused 0
set stay_pins [dict create]
set predicted [dict create]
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
    if {![dict exists $predicted $name]} {
      dict set predicted $name [list [dict get $leaf_slew $name] [box_of_net $net]]
    }
    lassign [dict get $predicted $name] net_slew box
    set new_box [box_with $box $x $y]
    set new_slew [expr {$net_slew + $::env(ECO_CLOCK_MOVE_SLEW)
      + $::env(ECO_CLOCK_SLEW_PER_UM) * [ord::dbu_to_microns [expr {[half_perimeter $new_box] - [half_perimeter $box]}]]}]
    if {$new_slew > $::env(ECO_CLOCK_SLEW)} {
      incr refused
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $new_slew $new_box]
    }
  }
  # A net whose driver is no nearer than the pin's own would only lengthen
  # its wire: on the first route of release 1.3 four boundary cells moved
  # 1 to 1.5 mm to a TCK leaf, and sign-off read 630 ps at their pins.
  if {$best ne "" && [lindex $best 0] >= $own_distance} {
    set best ""
  }
  if {$best eq ""} {
    utl::warn FLW 75 "[[$iterm getInst] getName]: no nearer net of $clock from $source can take its clock pin"
    dict lappend stay_pins [[$iterm getNet] getName] $pin
    continue
  }
  set from [[$iterm getNet] getName]
  lassign $best distance target new_slew new_box
  $iterm disconnect
  $iterm connect $target
  dict set predicted [$target getName] [list $new_slew $new_box]
  utl::info FLW 74 "[[$iterm getInst] getName]: clock pin at [format %.3f $slew] ns moves from $from to [$target getName], [format %.1f [ord::dbu_to_microns $distance]] um away, that net at [format %.3f $new_slew] ns predicted"
  incr moved
}
utl::info FLW 78 "$moved far clock pins moved, $refused candidate nets refused for their predicted slew"

# A clone of a clock gate that the moves leave without loads is removed.
set emptied 0
dict for {name leaf} $leaves {
  lassign $leaf net driver
  if {[load_count $net] > 0 || ![string match sg13g2_*lgcp* [[$driver getMaster] getName]]} continue
  utl::info FLW 79 "[$driver getName]: no load left, removed with its net $name"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict unset leaves $name
  incr emptied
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
