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
