# Scan chains: four chains stitched by location after global placement

set block [ord::get_db_block]

# core-side net of a pad, found from its port
proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 40 "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm $pin]
    if {$core_side ne "NULL" && [$core_side getNet] ne "NULL"} {
      return [$core_side getNet]
    }
  }
  utl::error FLW 41 "scan: the pad of $port has no $pin net"
}

# driving instance pin of a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock of a register pin, traced back through buffers, inverters, clock
# gates and the test clock muxes: functional root, shift root and the
# number of inversions. A root is a port or the register that divides.
proc clock_of {iterm} {
  set functional ""
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return [list undriven undriven 0]
      }
      set root [[lindex $bterms 0] getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set root [[[$inst findITerm pad] getNet] getName]
      break
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_mux2} $master]} {
      # leg 0 is the functional clock, leg 1 the scan clock
      if {$functional eq ""} {
        set functional [lindex [clock_of [$inst findITerm A0]] 0]
      }
      set net [[$inst findITerm A1] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  if {$functional eq ""} {
    set functional $root
  }
  return [list $functional $root [expr {$inversions % 2}]]
}

# A kept net (the rpl_clk source) is read through the buffer that serves
# its data loads, and an input leaves a kept net with the hold lifted.
proc scan_source {net} {
  if {![$net isDoNotTouch]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* $master]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL" && ![$output isDoNotTouch]} {
        return $output
      }
    }
  }
  utl::error FLW 49 "scan: kept net [$net getName] has no buffered copy"
}

proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A first stage takes its D from a pad, a tie or a register of another
# tree, through buffers and inverters at most.
proc first_stage {inst tree trees} {
  upvar $trees tree_of
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(IOPad|tie)} $master]} {
      return 1
    }
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[$source findITerm CLK] ne "NULL"} {
      set source_tree [expr {[dict exists $tree_of [$source getName]] ? [dict get $tree_of [$source getName]] : "other"}]
      return [expr {$source_tree ne $tree}]
    }
    return 0
  }
  return 1
}

# ports and their nets
set chains 4
set scan_enable [pad_net scan_en p2c]
set scan_clock_port clk
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set dbu [$block getDefUnits]

# scan flops and their clocks
set flops {}
set trees [dict create]
set clocks [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  if {![dict exists $clocks $clock_net]} {
    dict set clocks $clock_net [clock_of $clock_pin]
  }
  lassign [dict get $clocks $clock_net] functional shift inverted
  if {$shift ne $scan_clock_port} {
    utl::error FLW 42 "scan: [$inst getName] is clocked from $shift in shift mode"
  }
  dict set trees [$inst getName] "$functional/$inverted"
  lappend flops [list $inst "$functional/$inverted" {*}[centre $inst]]
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 43 "scan: only $total scan flops"
}

set gates 0
set gates_on_enable 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  incr gates
  if {[[$inst findITerm SCE] getNet] eq $scan_enable} {
    incr gates_on_enable
  }
}
utl::info FLW 44 "scan: $total scan flops, $gates_on_enable of $gates clock gates on the scan enable"

# Scan data enters on the sample bus, whose functional budget is set
# against the sample clock. Each chain therefore starts on registers of the
# tree that the sample pads feed, and its first SCD path keeps the bus's
# own budget in the functional modes.
set entry_counts [dict create]
set pending [list [pad_net "smp_data\[0\]" p2c]]
for {set depth 0} {$depth < 3} {incr depth} {
  set following {}
  foreach net $pending {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set name [$inst getName]
        if {[dict exists $trees $name] && [[$iterm getMTerm] getName] eq "D"} {
          lassign [dict get $clocks [$clock_pin getNet]] functional shift inverted
          dict incr entry_counts "$functional/$inverted"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend following [$output getNet]
        }
      }
    }
  }
  set pending $following
}
set entry_key ""
set entry_most 0
dict for {key count} $entry_counts {
  if {$count > $entry_most} {
    lassign [list $key $count] entry_key entry_most
  }
}
if {$entry_key eq ""} {
  utl::warn FLW 50 "scan: the sample pads feed no scan flop, so chains start on any tree"
}

# The entry tree's flops and the others are each cut into four bands of
# equal count, south to north, so every chain holds a quarter of both and
# chain 0 lies in the south like its pads. Each chain then runs from west
# to east, one clock tree after another, with a lockup latch at each change.
set entry {}
set rest {}
foreach flop [lsort -integer -index 3 $flops] {
  if {[lindex $flop 1] eq $entry_key} {
    lappend entry $flop
  } else {
    lappend rest $flop
  }
}
set file [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
puts $file "# scan chain order, written by flow/scan.tcl: chain position instance clock kind"
set scan_wire 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set next [expr {$chain + 1}]
  set entry_first [expr {$chain * [llength $entry] / $chains}]
  set entry_last [expr {$next * [llength $entry] / $chains - 1}]
  set rest_first [expr {$chain * $total / $chains - $entry_first}]
  set rest_last [expr {$next * $total / $chains - $entry_last - 2}]
  set band [concat [lrange $entry $entry_first $entry_last] [lrange $rest $rest_first $rest_last]]

  # one segment per clock tree and edge, the entry tree first and the
  # others west to east by mean x
  set segments [dict create]
  foreach flop $band {
    dict lappend segments [lindex $flop 1] $flop
  }
  set order {}
  dict for {key members} $segments {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 2]
    }
    set mean [expr {$key eq $entry_key ? -1 : $sum / [llength $members]}]
    lappend order [list $mean $key]
  }

  # Strips of sqrt(3 A / n) balance the runs along the strips against the
  # sideways steps between neighbours, for n flops spread over an area A.
  set sequence {}
  foreach pair [lsort -integer -index 0 $order] {
    set members [dict get $segments [lindex $pair 1]]
    set xs [lmap flop $members {lindex $flop 2}]
    set ys [lmap flop $members {lindex $flop 3}]
    set west [tcl::mathfunc::min {*}$xs]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - $west + $dbu) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
    set strip [expr {max(10.0 * $dbu, sqrt(3.0 * $area / [llength $members]))}]
    set keyed {}
    foreach flop $members {
      set column [expr {int(([lindex $flop 2] - $west) / $strip)}]
      set height [expr {$column % 2 == 0 ? [lindex $flop 3] : -[lindex $flop 3]}]
      lappend keyed [list $column $height $flop]
    }
    set segment [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # A first stage must not feed a lockup latch or the output mux, so a
    # segment never ends on one.
    set tail [expr {[llength $segment] - 1}]
    set swap $tail
    while {$swap >= 0 && [first_stage [lindex $segment $swap 0] [lindex $segment $swap 1] trees]} {
      incr swap -1
    }
    if {$swap < 0} {
      utl::error FLW 45 "scan: chain $chain has a segment of first stages only"
    }
    if {$swap != $tail} {
      set moved [lindex $segment $swap]
      set segment [linsert [lreplace $segment $swap $swap] end $moved]
    }
    lappend sequence {*}$segment
  }

  # stitching
  set scan_in [pad_net "smp_data\[$chain\]" p2c]
  set previous_net $scan_in
  set previous ""
  set position 0
  set lockups 0
  lassign [centre [[net_driver $scan_in] getInst]] x0 y0
  foreach flop $sequence {
    lassign $flop inst key x y
    if {$previous ne "" && $key ne [lindex $previous 1]} {
      # The latch opens while the launching clock is low, so it holds the
      # shifted bit for half a period and covers the skew between trees.
      set launch [lindex $previous 0]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_reset_b"]
      set latched [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      # beside the launching flop, so that the tree puts it on that flop's leaf
      set xm [lindex $previous 2]
      set ym [lindex $previous 3]
      $latch setLocation $xm $ym
      $latch setPlacementStatus PLACED
      $tie setLocation $xm [expr {$ym + 2 * [$lockup_master getHeight]}]
      $tie setPlacementStatus PLACED
      puts $file "$chain $position $name [lindex [split [lindex $previous 1] /] 0] lockup"
      incr position
      incr lockups
      set previous_net $latched
    }
    release [$inst findITerm SCD]
    [$inst findITerm SCD] connect $previous_net
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
      release $enable
      $enable connect $scan_enable
    }
    set scan_wire [expr {$scan_wire + abs($x - $x0) + abs($y - $y0)}]
    lassign [list $x $y] x0 y0
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_q"]
    }
    set previous_net [scan_source [$output getNet]]
    set previous $flop
    puts $file "$chain $position [$inst getName] [lindex [split $key /] 0] flop"
    incr position
  }

  # The last Q takes over the mux input from the tied buffer, which goes
  # with its tie once the four buffers are gone.
  set scan_out [$block findNet "scan_out\\\[$chain\\\]"]
  if {$scan_out eq "NULL"} {
    utl::error FLW 46 "scan: no net scan_out\[$chain\]"
  }
  set holder [net_driver $scan_out]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] x1 y1
    set scan_wire [expr {$scan_wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    $iterm disconnect
    $iterm connect $previous_net
  }
  odb::dbNet_destroy $scan_out
  if {$holder ne "NULL"} {
    set holder [$holder getInst]
    set tie_net [[$holder findITerm A] getNet]
    odb::dbInst_destroy $holder
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 47 [format "scan chain %d: %d flops, %d lockups, first %s, last %s" $chain \
    [llength $sequence] $lockups [[lindex $sequence 0 0] getName] [[lindex $sequence end 0] getName]]
}
close $file
utl::info FLW 48 [format "scan: %.0f um of scan wire, Manhattan" [expr {$scan_wire / double($dbu)}]]
