# Clock trees, then setup and hold repair on the propagated clocks
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/3_place.odb
read_sdc constraints/func.sdc
set_routing_rules
set_flow_dont_use
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]

# Clock nets may only feed clock pins. The boundary cells that observe the
# clock pads read them as data, so a buffer takes those loads off the root.
foreach pad {u_pad_clk u_pad_smp_clk u_pad_jtag_tck} {
  set root_net [get_nets -of_objects [get_pins $pad/p2c]]
  set data_loads {}
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {![get_property $pin is_register_clock] && [string match *bsr* [get_full_name $pin]]} {
      lappend data_loads $pin
    }
  }
  if {[llength $data_loads] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net $root_net -load_pins $data_loads \
      -buffer_name ${pad}_observe_buffer -net_name ${pad}_observe
  }
}

# Every clock gate drives its registers directly, so that gated registers
# sit at the same depth of the tree as free ones. The gate cell is weak, so
# a gate whose loads and wire exceed GATE_MAX_CAP, or that has more than
# GATE_FANOUT loads, is cloned, and its loads are split by recursive
# bisection of their places until each group is within both.
set clock_pin_cap 0.00275
set clock_wire_cap [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e6}]
proc group_cap {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[llength $iterms] * $::clock_pin_cap + [ord::dbu_to_microns $span] * $::clock_wire_cap}]
}

proc split_by_place {iterms size max_cap} {
  if {[llength $iterms] <= $size && ([llength $iterms] == 1 || [group_cap $iterms] <= $max_cap)} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  # halves in whole groups where the count is the limit
  if {[llength $sorted] > $size} {
    set groups [expr {int(ceil([llength $sorted] / double($size)))}]
    set half [expr {($groups / 2) * $size}]
  } else {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $max_cap] \
    [split_by_place [lrange $sorted $half end] $size $max_cap]]
}

set leaf_size $::env(GATE_FANOUT)
set leaf_nets {}
set clones 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_by_place $loads $leaf_size $::env(GATE_MAX_CAP)]
  lappend leaf_nets [$gated_net getName]
  set x_sum 0
  set y_sum 0
  foreach iterm [lindex $groups 0] {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  foreach iterm [lrange $loads 0 end] {
    if {[lsearch -exact [lindex $groups 0] $iterm] < 0} {
      $iterm disconnect
    }
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
    set clone_net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
    $clone_net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      $iterm connect $clone_net
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $clone setPlacementStatus PLACED
    lappend leaf_nets [$clone_net getName]
    incr clones
  }
}
utl::info FLW 41 "$clones clock gate clones, [llength $leaf_nets] gated leaves"

# The tree builder puts clock gates and SRAMs on a tree of their own,
# which it does not balance against the registers. Each of their clock
# pins therefore hands its place on the clock net to a stand-in register
# at the pin, and takes that register's leaf once the tree is built.
set stand_ins {}
set core_root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set stand_in_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne $core_root} continue
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    set stand_in [odb::dbInst_create $block $stand_in_master clock_stand_in_[llength $stand_ins]]
    set box [$iterm getBBox]
    $stand_in setLocation [$box xMin] [$box yMin]
    $stand_in setPlacementStatus PLACED
    [$stand_in findITerm CLK] connect $core_root
    $iterm disconnect
    lappend stand_ins [list $stand_in $iterm]
  }
}
utl::info FLW 42 "[llength $stand_ins] clock gate and SRAM clock pins stand in as registers"

# The register tree is built as a north and a south half, each from an
# inverter pair at the middle of the core, so that its first branch runs
# north and south. Left to itself the tree builder cuts first across the
# longer side of the sinks' box, and when the box is about square it may
# cut west from east. The count balance of each half then hangs part of the
# lane's row on branches south of the ring field, and those trunks must
# detour round the field.
set core_loads {}
set x_low 1e12
set x_high 0
set y_low 1e12
set y_high 0
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal] || ![get_property [sta::find_pin [$iterm getName]] is_register_clock]} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend core_loads [list $iterm $y]
  set x_low [expr {min($x_low, $x)}]
  set x_high [expr {max($x_high, $x)}]
  set y_low [expr {min($y_low, $y)}]
  set y_high [expr {max($y_high, $y)}]
}
set core_loads [lsort -integer -index 1 $core_loads]
set half [expr {[llength $core_loads] / 2}]
lassign [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] middle_x middle_y
set half_buffers [dict create]
set half_nets {}
set half_pins [dict create]
set inverter [[ord::get_db] findMaster sg13g2_inv_16]
# Each half hangs on a pair of inverters rather than a buffer, since the
# tree builder takes a net that a buffer drives as built already.
foreach {name first last} [list south 0 [expr {$half - 1}] north $half end] {
  set first_stage [odb::dbInst_create $block $inverter register_half_${name}_first]
  set last_stage [odb::dbInst_create $block $inverter register_half_${name}]
  set inner_net [odb::dbNet_create $block register_half_inner_$name]
  set half_net [odb::dbNet_create $block register_half_net_$name]
  foreach net [list $inner_net $half_net] {
    $net setSigType CLOCK
  }
  [$first_stage findITerm A] connect $core_root
  [$first_stage findITerm Y] connect $inner_net
  [$last_stage findITerm A] connect $inner_net
  [$last_stage findITerm Y] connect $half_net
  foreach stage [list $first_stage $last_stage] {
    $stage setLocation $middle_x $middle_y
    $stage setPlacementStatus PLACED
  }
  set pins {}
  foreach entry [lrange $core_loads $first $last] {
    set iterm [lindex $entry 0]
    $iterm connect $half_net
    if {![string match clock_stand_in_* [[$iterm getInst] getName]]} {
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  dict set half_buffers $name $last_stage
  lappend half_nets [$half_net getName]
  dict set half_pins $name $pins
}
detailed_placement
utl::info FLW 63 "register tree halves: [llength [dict get $half_pins south]] south and [llength [dict get $half_pins north]] north sinks"

# The tree builder leaves the gated leaves and the SRAM clock nets as they are.
set_cts_config -skip_nets $leaf_nets
detailed_placement

# Leaves of at most 8 sinks, because the kit's fanout limit covers clock
# nets too, and buffers spaced CTS_BUF_DISTANCE apart on the long branches
# to the ring field and the lanes. The tree builder is given its nets by
# name: the halves, and every other net of register or SRAM clock pins that
# no clock gate drives. Left to itself the builder drives every leaf and
# branch with sg13g2_buf_16, far more than eight sinks within 50 um need,
# so leaves take sg13g2_buf_4 and branches sg13g2_buf_8, and the slew
# rounds below size up the few leaves that need more. Its dummy loads,
# which even out the branches' loads, are left out: the halves and gates
# are balanced below, and without them the tree's skew estimate on release
# 1.3's placement stayed within 0.01 ns.
set cts_options [list -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8 -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets -apply_ndr none]
set cts_nets $half_nets
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $cts_nets [$net getName]] >= 0} continue
    if {[$master isBlock]} {
      if {![string match *CLK* [[$iterm getMTerm] getName]]} continue
    } else {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq "" || ![get_property $pin is_register_clock]} continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} continue
    if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} continue
    lappend cts_nets [$net getName]
  }
}
utl::info FLW 65 "clock nets for the tree builder: [join $cts_nets {, }]"
# The builder splits its list at spaces, and the names keep their escaped
# brackets only when joined as plain text.
clock_tree_synthesis -clk_nets [join $cts_nets " "] {*}$cts_options

# Gates and SRAMs take their stand-ins' leaves.
foreach entry $stand_ins {
  lassign $entry stand_in iterm
  set leaf [[$stand_in findITerm CLK] getNet]
  $iterm connect $leaf
  odb::dbInst_destroy $stand_in
}

# The builder gave the sample tree one level for its 114 sinks, so that the
# root drove 32 leaf buffers. A tree net over the kit's fanout limit of 8
# gets a buffer for each group of at most eight loads, split by place, so
# that every load keeps one depth. Gate leaves were split above.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  foreach group [split_by_place $loads 8 1e9] {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      lappend pins [sta::find_pin [$iterm getName]]
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $group]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
  }
}
utl::info FLW 46 "$split buffers split tree nets over a fanout of 8"

# The two halves are brought within HALF_BALANCE_STEP of each other by
# buffers in front of the earlier half's inverters, measured on the registers
# of each half.
set_propagated_clock [all_clocks]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set medians [dict create]
  dict for {name pins} $half_pins {
    set times {}
    foreach pin $pins {
      lappend times [get_property $pin arrival_max_rise]
    }
    set times [lsort -real $times]
    dict set medians $name [lindex $times [expr {[llength $times] / 2}]]
  }
  set south_time [dict get $medians south]
  set north_time [dict get $medians north]
  utl::info FLW 64 "tree halves round $round: south [format %.3f $south_time] ns, north [format %.3f $north_time] ns"
  if {abs($south_time - $north_time) <= $::env(HALF_BALANCE_STEP)} break
  set early [expr {$south_time < $north_time ? "south" : "north"}]
  set input [get_pins [[dict get $half_buffers $early] getName]_first/A]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $input] -load_pins $input \
    -buffer_name clock_half_${early}_delay_$round -net_name clock_half_${early}_delay_net_$round
}

# Registers behind a gate see its delay on top of their leaf's. Free
# registers that are early by more than BALANCE_STEP against the median
# gated register get a buffer of their own.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated_arrivals {}
foreach entry $stand_ins {
  set gate [[lindex $entry 1] getInst]
  if {[[$gate getMaster] isBlock]} continue
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated_arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
}
set gated_arrivals [lsort -real $gated_arrivals]
set target [lindex $gated_arrivals [expr {[llength $gated_arrivals] / 2}]]
set balanced 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_net [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set registers {}
  set others 0
  set latest 0.0
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_register_clock] || [[[$iterm getInst] getMaster] isBlock]} {
      incr others
      continue
    }
    lappend registers $pin
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  if {[llength $registers] == 0 || $target - $latest < $::env(BALANCE_STEP)} continue
  # A leaf of registers alone is delayed as a whole. Where registers share
  # a net with gates, SRAMs or tree buffers, only the registers are.
  if {$others == 0} {
    insert_buffer -buffer_cell $::env(BALANCE_CELL) -net [get_nets -of_objects $input_pin] -load_pins $input_pin \
      -buffer_name [$inst getName]_balance -net_name [$inst getName]_balanced
  } else {
    insert_buffer -buffer_cell $::env(BALANCE_CELL) -net [get_nets -of_objects [lindex $registers 0]] \
      -load_pins $registers -buffer_name [$inst getName]_split -net_name [$inst getName]_split_leaf
  }
  incr balanced
}
utl::info FLW 45 "[format %.3f $target] ns median gated arrival, $balanced register leaves delayed towards it"
detailed_placement

# Late latency of a clock at a sink, from the clock's own edge, so that a
# register behind an inverter reads against the falling edge
proc sink_latency {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark]} continue
    if {$name ne [get_name $clock]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [$clock time $edge]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Path iterators read the last search, so the timer is brought up to date
# before latencies are read
proc update_latencies {} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq [get_name $clock]} {
        lappend sinks $pin
        break
      }
    }
  }
  return $sinks
}

# TCK's falling-edge registers (the TAP's and the boundary update stage)
# take the clock pad's falling delay, about 0.6 ns more than its rising one
# at the slow corner. A leaf whose sinks are all earlier than the latest
# sink by more than TCK_BALANCE_STEP gets a delay cell in front of its
# driver, and a leaf that also feeds later sinks gets a buffer on its early
# loads alone, until no sink is that early. TCK runs at 10 MHz, so the
# delay cells' spread between corners costs nothing.
set tck [get_clocks tck]
for {set round 0} {$round < 8} {incr round} {
  update_latencies
  set latencies [dict create]
  foreach pin [clock_sinks $tck] {
    set time [sink_latency $pin $tck]
    if {$time ne ""} {
      dict set latencies [get_full_name $pin] $time
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set early_by_driver [dict create]
  dict for {name time} $latencies {
    if {$latest - $time <= $::env(TCK_BALANCE_STEP)} continue
    set pin [get_pins $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend early_by_driver [get_full_name $driver] $pin
  }
  set delayed 0
  dict for {driver_name early} $early_by_driver {
    set driver [get_pins $driver_name]
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[llength $loads] == [llength $early] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [get_nets -of_objects $input] -load_pins $input \
        -buffer_name tck_balance_${round}_$delayed -net_name tck_balance_net_${round}_$delayed
    } else {
      insert_buffer -buffer_cell $::env(BALANCE_CELL) -net [get_nets -of_objects $driver] -load_pins $early \
        -buffer_name tck_balance_${round}_$delayed -net_name tck_balance_net_${round}_$delayed
    }
    incr delayed
  }
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  utl::info FLW 47 "tck round $round: sinks [format %.3f $earliest] to [format %.3f $latest] ns, $delayed leaves delayed"
  if {$delayed == 0} break
}

# In scan shift the sample registers take clk through the test input of
# their clock mux, which hangs on the root of clk's tree, well ahead of the
# core's leaves. Buffers on that input bring the sample registers to the
# middle of the core's latencies, a delay cell at a time. Functional and
# BIST timing never use that input. A chain of the smaller delay cells
# there stopped the global router's antenna repair with a heap underflow
# (GRT-0183) on one of the nets between them, so the larger cell is used.
set mux_test [get_pins u_core/u_smp_clock_mux.u_mux/A1]
set mux_func [get_pins u_core/u_smp_clock_mux.u_mux/A0]
set core_clock [get_clocks core_clk]
set sample_clock [get_clocks smp_clk]
update_latencies
set core_times {}
foreach pin [clock_sinks $core_clock] {
  set time [sink_latency $pin $core_clock]
  if {$time ne ""} {
    lappend core_times $time
  }
}
set core_middle [expr {([tcl::mathfunc::min {*}$core_times] + [tcl::mathfunc::max {*}$core_times]) / 2.0}]
set sample_pins [clock_sinks $sample_clock]
for {set count 0} {$count < 10} {incr count} {
  update_latencies
  set sample_times {}
  foreach pin $sample_pins {
    set time [sink_latency $pin $sample_clock]
    if {$time ne ""} {
      lappend sample_times $time
    }
  }
  set sample_tree [expr {([tcl::mathfunc::min {*}$sample_times] + [tcl::mathfunc::max {*}$sample_times]) / 2.0 \
    - [get_property $mux_func arrival_max_rise]}]
  set shifted [expr {[get_property $mux_test arrival_max_rise] + $sample_tree}]
  utl::info FLW 48 "shift: sample registers at about [format %.3f $shifted] ns, core middle [format %.3f $core_middle] ns"
  if {$shifted >= $core_middle - $::env(SHIFT_BALANCE_STEP)} break
  insert_buffer -buffer_cell $::env(SHIFT_DELAY_CELL) -net [get_nets -of_objects $mux_test] -load_pins $mux_test \
    -buffer_name shift_balance_$count -net_name shift_balance_net_$count
}
detailed_placement

# The leaves' drivers are sized up until every clock pin's slew at the
# slow corner is within CLOCK_SLEW_TARGET, which keeps the typical corner
# under the specification's 150 ps.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverter_sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set resized [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_TARGET)} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set sizes $buffer_sizes
    if {[string match sg13g2_inv_* [get_property $cell ref_name]]} {
      set sizes $inverter_sizes
    }
    set size [lsearch -exact $sizes [get_property $cell ref_name]]
    if {$size < 0 || $size == [llength $sizes] - 1 || [dict exists $resized [get_full_name $cell]]} continue
    replace_cell $cell [lindex $sizes [expr {$size + 1}]]
    dict set resized [get_full_name $cell] 1
  }
  utl::info FLW 62 "clock slew round $round: [dict size $resized] leaf drivers sized up"
  if {[dict size $resized] == 0} break
}
detailed_placement

apply_trunk_rule $reports/clock_trunk_nets.txt

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_sram_hold_margin

# With both corners in one session, rpl_clk's latency at its pad mixes the
# slow and the fast corner, so the reply pads read misses by several ns
# here. Repair leaves them, and sign-off times them one corner at a time.
set_false_path -to [get_ports {rpl_data[*] rpl_valid}]
set_pad_path_margin

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_latency -digits 3 > $reports/cts_latency.txt

detailed_placement
estimate_parasitics -placement

# The clock gate clones add hundreds of loads to scan_en, which case
# analysis holds, and repair leaves such a net alone. It is released for
# the electrical repair only, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design_margined
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
remove_rebuffer_chains
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns -digits 3 > $reports/cts_tns.txt
report_wns -digits 3 >> $reports/cts_tns.txt
report_worst_slack -max -digits 3 >> $reports/cts_tns.txt
report_worst_slack -min -digits 3 >> $reports/cts_tns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $reports/cts_end.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $reports/cts_end.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_design_area

write_db $::env(FLOW_BUILD)/results/4_cts.odb
