# Clock trunk wires at twice the minimum width and spacing, on the routed database
#
# The trunk is found by query. Every register and macro clock pin of each
# clock in the functional mode is walked back, through buffers, inverters,
# clock gates and muxes, to its pad. The nets passed on the way form the
# tree. The trunk is every tree net inside the core that drives no clock
# pin, from the pad's core-side net down to the nets just above the leaves.
# Run from the project root with TRUNK_ODB set (scripts/clocks.mk sets it).

set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

set odb_file $::env(TRUNK_ODB)
set sdc constraints/func.sdc
foreach file [list $odb_file $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
    exit 1
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Cells without a Liberty view (bond pads) carry no timing, and the timer
# must not be asked about their pins.
proc has_view {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || $cell eq "NULL"} {
    return 1
  }
  set master [get_property $cell ref_name]
  if {![dict exists $::views $master]} {
    dict set ::views $master [expr {[llength [get_lib_cells -quiet $master]] > 0}]
  }
  return [dict get $::views $master]
}
set views {}

proc clock_names {pin} {
  set names {}
  if {![has_view $pin]} {
    return $names
  }
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# register and macro clock pins
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
}
set sink_iterms {}
foreach pin $clock_pins {
  dict set sink_iterms [sta::sta_to_db_pin $pin] 1
}

# tree nets, walked back from the sinks of each clock
set tree {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set todo {}
  foreach pin $clock_pins {
    if {$name in [clock_names $pin]} {
      lappend todo $pin
    }
  }
  set seen {}
  while {[llength $todo] > 0} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    dict set tree [get_full_name $net] [list $name [sta::sta_to_db_net $net]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {$name in [clock_names $input]} {
          lappend todo $input
        }
      }
    }
  }
}

# The trunk drives no clock pin and lies inside the core, so the bond
# wires from the ports to the pads are left out.
set trunk {}
dict for {net_name entry} $tree {
  lassign $entry clock net
  if {[llength [$net getBTerms]] > 0} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $sink_iterms $iterm]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    dict set trunk $net_name $entry
  }
}
if {[dict size $trunk] == 0} {
  fail "no trunk nets found"
  exit 1
}

# Minimum width and spacing of each routing layer, from the technology LEF
proc minimum_width {layer} {
  set width [$layer getMinWidth]
  if {$width <= 0} {
    set width [$layer getWidth]
  }
  return $width
}

# Distance in dbu from a wire shape to the nearest pin of its net
proc pin_distance {shape net} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set dx [expr {max(0, max([$box xMin] - [$shape xMax], [$shape xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$shape yMax], [$shape yMin] - [$box yMax]))}]
    set distance [expr {max($dx, $dy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# The router narrows a wire to default width where it enters a cell pin (a
# taper, with no rule on its path). A narrow segment with no rule is a taper
# if it is at most 5 um long and comes within 2 um of a pin of its own net,
# or if no point of it lies farther than 2 um from a pin of its own net: the
# second kind joins two pins whose access zones meet (the fourth pass had
# one of 5.66 um between a leaf buffer's output and a clock gate's CLK pin
# 2.2 um away in the next row, every point of it within 1.56 um of one of
# the two pins). Tapers are counted and printed, and every other narrow
# segment fails. TRUNK_TAPER_REACH_UM may tighten the 2 um, never loosen it.
set reach_um 2.0
if {[info exists ::env(TRUNK_TAPER_REACH_UM)] && $::env(TRUNK_TAPER_REACH_UM) ne ""} {
  if {$::env(TRUNK_TAPER_REACH_UM) > $reach_um} {
    fail "TRUNK_TAPER_REACH_UM = $::env(TRUNK_TAPER_REACH_UM) would loosen the check's $reach_um um"
    exit 1
  }
  set reach_um $::env(TRUNK_TAPER_REACH_UM)
}
set taper_reach [ord::microns_to_dbu $reach_um]
set taper_length [ord::microns_to_dbu 5.0]
set tapers 0
set joining_tapers 0
set longest_taper 0

# Farthest point of a segment's centre line from the nearest pin of its
# net, sampled every 10 nm along it
proc farthest_from_pins {shape net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set across_x [expr {[$shape getDX] < [$shape getDY]}]
  set length [expr {max([$shape getDX], [$shape getDY])}]
  set farthest 0
  for {set step 0} {$step <= $length} {incr step 10} {
    if {$across_x} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {[$shape yMin] + $step}]
    } else {
      set x [expr {[$shape xMin] + $step}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
    set nearest ""
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set distance [expr {max(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1))}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}

# each trunk net: its rule, then every wire segment
set counts {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {net_name entry} $trunk {
  lassign $entry clock net
  dict incr counts $clock
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    fail "$clock trunk net $net_name has no non-default rule"
    continue
  }
  set rule_name [$rule getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$clock trunk net $net_name has no routed wire"
    continue
  }
  set narrow 0
  set segments 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set least [expr {2 * [minimum_width $layer]}]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      incr segments
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$width < $least && [$path cget -rule] eq "NULL" && $length <= $taper_length && [pin_distance $shape $net] <= $taper_reach} {
        incr tapers
        set longest_taper [expr {max($longest_taper, $length)}]
      } elseif {$width < $least && [$path cget -rule] eq "NULL" && [farthest_from_pins $shape $net] <= $taper_reach} {
        incr tapers
        incr joining_tapers
        set box "([ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]])"
        puts "taper joining pins on $net_name: [$layer getName] at $box, [ord::dbu_to_microns $length] um, every point within [ord::dbu_to_microns [farthest_from_pins $shape $net]] um of a pin"
        set longest_taper [expr {max($longest_taper, $length)}]
      } elseif {$width < $least} {
        incr narrow
        if {$narrow <= 3} {
          set box "([ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]])"
          fail "$clock trunk net $net_name: [$layer getName] segment at $box [ord::dbu_to_microns $width] um wide, under [ord::dbu_to_microns $least] um"
        }
      }

      # the rule itself must double width and spacing on every layer it routes
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] < $least || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
        if {![info exists weak($rule_name,[$layer getName])]} {
          set weak($rule_name,[$layer getName]) 1
          fail "rule $rule_name is not double width and spacing on [$layer getName]"
        }
      }
    }
  }
  if {$segments == 0} {
    fail "$clock trunk net $net_name has no wire segments"
  }
  if {$narrow > 3} {
    puts "      ... and [expr {$narrow - 3}] more narrow segments on $net_name"
  }
}

dict for {clock count} $counts {
  puts "$clock trunk nets: $count"
}
puts "pin tapers: $tapers narrow stubs within $reach_um um of a pin ($joining_tapers of them joining pins), longest [ord::dbu_to_microns $longest_taper] um"
if {$failures > 0} {
  puts "check_trunk: $failures failed on $odb_file"
  exit 1
}
puts "PASS clock trunks at twice the minimum width and spacing on $odb_file"
exit 0
