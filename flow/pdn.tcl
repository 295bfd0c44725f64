# Core supply grid: TopMetal1/TopMetal2 ring and mesh, Metal1 rails, Metal5 over the SRAMs, pad entry straps

# cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Ring lines are 10 um wide on TopMetal2, so they keep the kit's 5 um
# spacing for wide lines. Mesh straps stay under 5 um wide, where the
# normal 2 um spacing holds. The grid gets no block pins of its own, because
# the supply enters only at the pads.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The mesh does not reach into an SRAM. Metal5 straps cross its upright
# Metal4 supply pins and rise to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Pad entry straps
#
# Every core supply pad gets a 20 um strap on TopMetal1 and one on
# TopMetal2, stacked, from its core-side pin into its own ring line. The
# pads carry vss inside vdd while the ring carries VSS inside VDD, so on
# each side one layer meets the other net on the way in. We stop that layer
# 5 um short and let the other layer cross. TopVia2 arrays join the layers
# wherever they overlap, and join the crossing layer to its ring line.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set strap_width [expr {round(20.0 * $dbu)}]
set strap_clearance [expr {round(5.0 * $dbu)}]

# Side of the die that a pad sits on
proc pad_side {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set gaps [dict create \
    SOUTH [expr {[$box yMin] - [$die yMin]}] NORTH [expr {[$die yMax] - [$box yMax]}] \
    WEST [expr {[$box xMin] - [$die xMin]}] EAST [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# A box from depths (distance from the pad's outer edge, so 180 um is its
# core edge) and positions along the row (from the pad's lower corner)
proc side_box {side inst depth1 depth2 along1 along2} {
  set box [$inst getBBox]
  switch $side {
    NORTH {return [list [expr {[$box xMin] + $along1}] [expr {[$box yMax] - $depth2}] \
                        [expr {[$box xMin] + $along2}] [expr {[$box yMax] - $depth1}]]}
    SOUTH {return [list [expr {[$box xMin] + $along1}] [expr {[$box yMin] + $depth1}] \
                        [expr {[$box xMin] + $along2}] [expr {[$box yMin] + $depth2}]]}
    WEST  {return [list [expr {[$box xMin] + $depth1}] [expr {[$box yMin] + $along1}] \
                        [expr {[$box xMin] + $depth2}] [expr {[$box yMin] + $along2}]]}
    EAST  {return [list [expr {[$box xMax] - $depth2}] [expr {[$box yMin] + $along1}] \
                        [expr {[$box xMax] - $depth1}] [expr {[$box yMin] + $along2}]]}
  }
}

# Depth of a die coordinate across the pad row (inverse of side_box)
proc depth_of {side inst coordinate} {
  set box [$inst getBBox]
  switch $side {
    NORTH {return [expr {[$box yMax] - $coordinate}]}
    SOUTH {return [expr {$coordinate - [$box yMin]}]}
    WEST  {return [expr {$coordinate - [$box xMin]}]}
    EAST  {return [expr {[$box xMax] - $coordinate}]}
  }
}

# The ring line of a net on one side, as depths {near far} from the pad
proc ring_line {net side inst} {
  set horizontal [expr {$side in {NORTH SOUTH}}]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      set long [expr {$horizontal ? [$box getDX] > [$box getDY] : [$box getDY] > [$box getDX]}]
      if {!$long} continue
      if {$horizontal} {
        set depths [list [depth_of $side $inst [$box yMin]] [depth_of $side $inst [$box yMax]]]
      } else {
        set depths [list [depth_of $side $inst [$box xMin]] [depth_of $side $inst [$box xMax]]]
      }
      set depths [lsort -integer $depths]
      if {[lindex $depths 0] < 0} continue
      if {$found eq "" || [lindex $depths 0] < [lindex $found 0]} {
        set found [concat $depths [[$box getTechLayer] getName]]
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 30 "no [$net getName] ring line on the $side side"
  }
  return $found
}

# Free place along the row for a strap: clear of every grid shape that runs
# the same way through the band between the pad and the ring, as close to
# the pad's middle as it can be and inside {low high}
proc strap_slot {side inst depth_near depth_far low high} {
  set horizontal [expr {$side in {NORTH SOUTH}}]
  set band [side_box $side $inst $depth_near $depth_far $low $high]
  set blocked {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "RING"} continue
        if {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
        if {[$box xMax] <= [lindex $band 0] || [$box xMin] >= [lindex $band 2]} continue
        if {[$box yMax] <= [lindex $band 1] || [$box yMin] >= [lindex $band 3]} continue
        set origin [expr {$horizontal ? [[$inst getBBox] xMin] : [[$inst getBBox] yMin]}]
        if {$horizontal} {
          lappend blocked [list [expr {[$box xMin] - $origin}] [expr {[$box xMax] - $origin}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $origin}] [expr {[$box yMax] - $origin}]]
        }
      }
    }
  }
  set width $::strap_width
  set clearance $::strap_clearance
  set middle [expr {($low + $high) / 2}]
  set best ""
  set step [expr {$::dbu / 2}]
  for {set start $low} {$start + $width <= $high} {incr start $step} {
    set free 1
    foreach span $blocked {
      if {$start < [lindex $span 1] + $clearance && $start + $width > [lindex $span 0] - $clearance} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set distance [expr {abs($start + $width / 2 - $middle)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $start $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 31 "no room for an entry strap at [$inst getName]"
  }
  set start [lindex $best 0]
  return [list $start [expr {$start + $width}]]
}

# Via array of TopVia2 cuts filling an overlap of TopMetal1 and TopMetal2
proc via_array {swire box} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut 900
  set spacing 1060
  set enclosure 500
  lassign $box x1 y1 x2 y2
  set columns [expr {($x2 - $x1 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  if {$columns < 1 || $rows < 1} {
    utl::error FLW 32 "overlap {$box} holds no TopVia2 cut"
  }
  set array_width [expr {$columns * $cut + ($columns - 1) * $spacing}]
  set array_height [expr {$rows * $cut + ($rows - 1) * $spacing}]
  set x_enclosure [expr {($x2 - $x1 - $array_width) / 2}]
  set y_enclosure [expr {($y2 - $y1 - $array_height) / 2}]
  set name "entry_via_[expr {$x2 - $x1}]_[expr {$y2 - $y1}]_${rows}_${columns}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viaTop2Array]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# core-side shapes of a pad pin on one layer, as {depth1 depth2 along1 along2}
proc core_side_pins {master pin layer} {
  set half [expr {[$master getHeight] / 2}]
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer || [$box yMin] < $half} continue
      lappend shapes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  return $shapes
}

set entry_pads {sg13g2_IOPadVdd {VDD vdd vss} sg13g2_IOPadVss {VSS vss vdd}}
set entries 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $entry_pads [$master getName]]} continue
  lassign [dict get $entry_pads [$master getName]] net_name pin other_pin
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set side [pad_side $inst]
  set height [$master getHeight]

  # where the pad offers its supply: its core-side rail on TopMetal1, and a
  # TopMetal2 pin over it where the pad has one
  set rail [lindex [core_side_pins $master $pin TopMetal1] 0]
  set other_rail [lindex [core_side_pins $master $other_pin TopMetal1] 0]
  set top_pin [lindex [core_side_pins $master $pin TopMetal2] 0]
  if {$rail eq "" || $other_rail eq ""} {
    utl::error FLW 33 "[$master getName] has no core-side $pin and $other_pin rails on TopMetal1"
  }
  if {$top_pin ne ""} {
    set feed [lrange $top_pin 0 1]
    set along_limits [lrange $top_pin 2 3]
  } else {
    set feed [lrange $rail 0 1]
    set along_limits [list 0 [$master getWidth]]
  }

  # The TopMetal1 strap overlaps the rail where the rail is the innermost
  # one, and starts at the pad's core edge where the other rail is in the way.
  if {[lindex $rail 1] > [lindex $other_rail 1]} {
    set metal1_start [lindex $rail 0]
  } else {
    set metal1_start $height
  }
  set metal2_start [lindex $feed 0]

  # the ring: own line and the other net's, on the layer of this side
  lassign [ring_line $net $side $inst] own_near own_far ring_layer
  lassign [ring_line $other $side $inst] other_near other_far
  set blocked [expr {$other_near < $own_near}]
  set metal1_end $own_far
  set metal2_end $own_far
  if {$blocked && $ring_layer eq "TopMetal1"} {
    set metal1_end [expr {$other_near - $strap_clearance}]
  }
  if {$blocked && $ring_layer eq "TopMetal2"} {
    set metal2_end [expr {$other_near - $strap_clearance}]
  }

  set slot [strap_slot $side $inst [expr {min($metal1_start, $metal2_start)}] $own_far {*}$along_limits]
  set metal1 [side_box $side $inst $metal1_start $metal1_end {*}$slot]
  set metal2 [side_box $side $inst $metal2_start $metal2_end {*}$slot]

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top_metal1 {*}$metal1 STRIPE
  odb::dbSBox_create $swire $top_metal2 {*}$metal2 STRIPE
  via_array $swire [overlap $metal1 $metal2]
  if {$blocked} {
    set line [side_box $side $inst $own_near $own_far {*}$slot]
    via_array $swire [overlap [expr {$ring_layer eq "TopMetal1" ? $metal2 : $metal1}] $line]
  }

  # The feed point is the strap's part over the pad's own supply pin, so the
  # supply enters the grid only there.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_metal2 {*}[side_box $side $inst {*}$feed {*}$slot]
  $bpin setPlacementStatus FIRM
  incr entries
}
if {$entries != 12} {
  utl::error FLW 34 "expected six VDD and six VSS pads, found $entries"
}
utl::info FLW 35 "entry straps at $entries core supply pads"
