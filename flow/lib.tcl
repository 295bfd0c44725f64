# Procedures shared by the flow's stages

# Technology, cells, pads and SRAMs, with slow and fast timing views
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(IO_LEF)
  read_lef $::env(BONDPAD_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Wire models of the platform, and the signal layers
proc set_routing_rules {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

  # On the second pass the extracted load of the 250 longest signal nets was
  # a median 1.26 times the global-route estimate (up to 2 times on the ring's
  # read data), and repair left their slews to sign-off. The signal layers'
  # capacitance is scaled by WIRE_CAP_SCALE, and the cuts take the
  # resistances that the extraction uses.
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set ohms_per_metre [est::layer_resistance $tech_layer [sta::cmd_scene]]
    set farads_per_metre [est::layer_capacitance $tech_layer [sta::cmd_scene]]
    set_layer_rc -layer $layer -resistance [expr {$ohms_per_metre * 1e-9}] \
      -capacitance [expr {$farads_per_metre * 1e6 * $::env(WIRE_CAP_SCALE)}]
  }
  set scene [sta::cmd_scene]
  set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $::env(WIRE_CAP_SCALE)}]
  set_wire_rc -clock -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e6 * $::env(WIRE_CAP_SCALE)}]
  foreach {cut ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Kit cells that placement and repair must not pick
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells $::env(DONT_USE)]
}

# Macros of one master, sorted by the first index in their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {\[(\d+)\]} [$inst getName] -> index]} {
      set index 0
    }
    lappend found [list $index $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Hard keep-out around a placed macro, one width per edge
proc add_keepout {inst west south east north} {
  set box [$inst getBBox]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x1 [expr {max([$box xMin] - [ord::microns_to_dbu $west], [$core xMin])}]
  set y1 [expr {max([$box yMin] - [ord::microns_to_dbu $south], [$core yMin])}]
  set x2 [expr {min([$box xMax] + [ord::microns_to_dbu $east], [$core xMax])}]
  set y2 [expr {min([$box yMax] + [ord::microns_to_dbu $north], [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst
}

# spi_miso and bist_done end in an output pad driving the board's load,
# 4.7 ns of their 8.333 ns bound at the slow corner, which repair can't
# shorten. Repair aims PAD_PATH_MARGIN inside the bound, so that extraction
# can't turn a met estimate into a miss. The pass-through from spi_cs_n
# takes the input bound too, so it gets the margin by its own pair.
proc set_pad_path_margin {} {
  set bound [expr {[get_property [get_clocks core_clk] period] - $::env(PAD_PATH_MARGIN)}]
  set outputs [get_ports {spi_miso bist_done}]
  set_max_delay $bound -ignore_clock_latency -to $outputs
  set_max_delay $bound -ignore_clock_latency -from [get_ports spi_cs_n] -to $outputs
}

# Electrical repair with margins for the difference between estimated and
# extracted wires, and a longest unbuffered wire
proc repair_design_margined {} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_wire_length $::env(REPAIR_MAX_WIRE)
}

# Setup repair strings single rebuffer cells on some compare outputs and
# then gives up on them, so every rebuffer that feeds only another rebuffer
# is taken out again. The list must not be empty, because remove_buffers
# with no argument removes every buffer, the clock nets included.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [get_cells -hierarchical -quiet *rebuffer*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match *rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
      lappend chained $inst
    }
  }
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  utl::info FLW 60 "[llength $chained] chained rebuffer cells removed"
}

# SRAM inputs read hold at sign-off about 0.14 ns worse than the flow's
# estimate at the fast corner, while register paths agree, so their clock
# pins carry the extra margin as hold uncertainty.
proc set_sram_hold_margin {} {
  set uncertainty [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm isInputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set_clock_uncertainty -hold $uncertainty $pins
  utl::info FLW 61 "[llength $pins] SRAM clock pins take [format %.3f $uncertainty] ns of hold uncertainty"
}

# Trunk nets, from the pad down to the level above the leaves, get twice
# the minimum width and spacing on every signal layer. A clock net that
# reaches no clocked register or SRAM pin is trunk, because a gate or buffer
# below it drives the leaf. An SRAM's BIST clock pin, which func mode
# leaves unclocked, does not make a net a leaf.
proc apply_trunk_rule {report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    set widths {}
    set spacings {}
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
      set layer [$tech findLayer $name]
      set factor [expr {$name in {TopMetal1 TopMetal2} ? 1 : 2}]
      lappend widths $name [expr {$factor * [ord::dbu_to_microns [$layer getWidth]]}]
      lappend spacings $name [expr {$factor * [ord::dbu_to_microns [$layer getSpacing]]}]
    }
    create_ndr -name clock_trunk -width $widths -spacing $spacings
    set rule [$block findNonDefaultRule clock_trunk]
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]} {
        dict set sinks $iterm 1
      }
    }
  }
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set tree_pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
    if {$tree_pin eq ""} continue
    if {[llength [get_property [lindex $tree_pin 0] clocks]] == 0} continue
    set leaf 0
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $sinks $iterm]} {
        set leaf 1
        break
      }
      set feeds_tree 1
    }
    if {!$leaf && $feeds_tree} {
      $net setNonDefaultRule $rule
      lappend trunk_nets [$net getName]
    }
  }
  set file [open $report w]
  puts $file [join [lsort $trunk_nets] "\n"]
  close $file
  utl::info FLW 40 "[llength $trunk_nets] clock trunk nets take the double-width rule"
}
