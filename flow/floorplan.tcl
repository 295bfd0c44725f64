# Floorplan: pad ring, macros by the data flow, keep-outs, scan flops, power grid
source flow/lib.tcl

read_views
read_verilog $::env(FLOW_BUILD)/results/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc constraints/func.sdc

# die and core
set die $::env(DIE_SIZE)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$die - $margin}] [expr {$die - $margin}]]

# The kit's track offsets miss the cell pins, so tracks follow the cell grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pads.tcl

# core box in um, for the macro positions below
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_south + $core_north) / 2.0}]
set row_height 3.78
set site_width 0.48

proc on_sites {x} {
  return [expr {floor($x / $::site_width + 0.5) * $::site_width}]
}

proc on_rows {y} {
  set offset [expr {$y - $::core_south}]
  return [expr {$::core_south + floor($offset / $::row_height + 0.5) * $::row_height}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Ring field: a 2 x 4 field by the west core edge. Beam b owns banks 2b
# (west column) and 2b+1 (east column). Each pair of beams faces one logic
# channel, the even beam above it in R0 and the odd beam below in MX, so
# the pins of all four banks open into the channel.
set banks [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $banks] != 8} {
  utl::error FLW 20 "expected 8 ring banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel $::env(FIELD_CHANNEL)
set pair_gap $::env(FIELD_PAIR_GAP)
set pin_halo $::env(FIELD_PIN_HALO)
set field_halo $::env(FIELD_HALO)

set field_west [on_sites [expr {$core_west + $::env(FIELD_WEST_CHANNEL)}]]
set column_x [list $field_west [on_sites [expr {$field_west + $bank_width + $::env(FIELD_COLUMN_GAP)}]]]
set pair_pitch [expr {2 * $bank_height + $channel + $pair_gap}]
set field_height [expr {2 * $pair_pitch - $pair_gap}]
set field_south [on_rows [expr {$core_middle - $field_height / 2.0}]]
set field_east [expr {[lindex $column_x 1] + $bank_width}]

for {set beam 0} {$beam < 4} {incr beam} {
  set pair [expr {$beam / 2}]
  set pair_south [expr {$field_south + (1 - $pair) * $pair_pitch}]
  if {$beam % 2 == 0} {
    set y [expr {$pair_south + $bank_height + $channel}]
    set orient R0
  } else {
    set y $pair_south
    set orient MX
  }
  foreach column {0 1} {
    set inst [lindex $banks [expr {2 * $beam + $column}]]
    place_at $inst [lindex $column_x $column] $y $orient
    set west [expr {$column == 0 ? $field_halo : $::env(FIELD_COLUMN_GAP) / 2.0}]
    set east [expr {$column == 1 ? $field_halo : $::env(FIELD_COLUMN_GAP) / 2.0}]
    if {$orient eq "R0"} {
      set south $pin_halo
      set north [expr {$beam == 0 ? $field_halo : $pair_gap / 2.0}]
    } else {
      set north $pin_halo
      set south [expr {$beam == 3 ? $field_halo : $pair_gap / 2.0}]
    }
    add_keepout $inst $west $south $east $north
  }
}

# The narrow gaps between banks carry only wires. Soft blockages keep the
# placer's cells out while repair buffers may still land there.
set gap_x1 [expr {[lindex $column_x 0] + $bank_width}]
set gap_x2 [lindex $column_x 1]
create_blockage -soft -region [list $gap_x1 $field_south $gap_x2 [expr {$field_south + $field_height}]]
set pair_gap_south [expr {$field_south + 2 * $bank_height + $channel}]
create_blockage -soft -region [list [expr {$field_west - $field_halo}] $pair_gap_south [expr {$field_east + $field_halo}] \
  [expr {$pair_gap_south + $pair_gap}]]

# Decision memory on the north core edge, centred over the east part, pins
# facing south into the lane. The lane logic fills the band below it.
set halo $::env(MACRO_HALO)
set east_part [expr {$field_east + $field_halo}]
set lanes [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $lanes] != 1} {
  utl::error FLW 21 "the floorplan holds one lane, found [llength $lanes] decision memories"
}
set decisions [lindex $lanes 0]
set master [$decisions getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set x [on_sites [expr {$east_part + ($core_east - $east_part - $width) / 2.0}]]
place_at $decisions $x [expr {$core_north - $height}] R0
add_keepout $decisions $halo $halo $halo $halo

# Reply queue in the south-east corner, mirrored so that its pins face north
# to the result stage and the output logic by the east pads.
foreach inst [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {floor(($core_east - $width) / $site_width) * $site_width}]
  place_at $inst $x $core_south MX
  add_keepout $inst $halo $halo $halo $halo
}

# rows stay only where cells can go
cut_rows

# Scan flops replace plain ones before the grid goes in, because the tool
# fails on a design that already has one. The TCK domain stays plain.
foreach pattern $::env(SCAN_KEEP_PLAIN) {
  foreach inst [get_cells -quiet $pattern] {
    set_dont_touch $inst
  }
}
scan_replace
foreach pattern $::env(SCAN_KEEP_PLAIN) {
  foreach inst [get_cells -quiet $pattern] {
    unset_dont_touch $inst
  }
}

# Until the chains are stitched, every scan flop takes scan_en and feeds
# its own output back in shift, so no scan pin floats.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  $scan_in connect [[$inst findITerm Q] getNet]
}

source flow/pdn.tcl

write_db $::env(FLOW_BUILD)/results/2_floorplan.odb
report_design_area
