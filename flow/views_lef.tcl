# Abstract of the chip: outline, ports on their bond pads, obstructions
read_db $::env(FLOW_BUILD)/results/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]

# The flow moves every signal pin down to its bond pad's Metal5 for the
# router, and gives each core supply a feed point on its entry strap for
# the IR analysis. A bond wire lands on the pad's top metal, so each port
# of the abstract is that layer over every bond pad on its net. The bond
# pad's pin covers its whole cell.
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::env(BONDPAD)} continue
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 63 "port [$bterm getName] has no bond pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer {*}$box
    $bpin setPlacementStatus FIRM
  }
}

# The seal ring and the metal fill exist only in the GDS and reach within
# 32 um of the die edge, so every routing layer is obstructed over the
# whole die.
set die [$block getDieArea]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
