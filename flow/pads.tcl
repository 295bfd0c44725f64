# Pad ring: 16 pads a side, each side read in placement order

# Each bus keeps its clock in the middle, and every side has its core supply
# pair next to the pads that draw most. The I/O supplies sit at the corners.
set pad_rows {
  IO_WEST {
    u_pad_iovdd_w0 u_pad_iovss_w0
    u_pad_smp_data_0 u_pad_smp_data_1 u_pad_smp_data_2 u_pad_smp_data_3
    u_pad_vss_w0 u_pad_smp_clk u_pad_smp_frame u_pad_vdd_w0
    u_pad_smp_data_4 u_pad_smp_data_5 u_pad_smp_data_6 u_pad_smp_data_7
    u_pad_iovss_w1 u_pad_iovdd_w1
  }
  IO_EAST {
    u_pad_iovdd_e0 u_pad_iovss_e0
    u_pad_rpl_data_0 u_pad_rpl_data_1 u_pad_rpl_data_2 u_pad_rpl_data_3
    u_pad_vss_e0 u_pad_rpl_clk u_pad_rpl_valid u_pad_vdd_e0
    u_pad_rpl_data_4 u_pad_rpl_data_5 u_pad_rpl_data_6 u_pad_rpl_data_7
    u_pad_iovss_e1 u_pad_iovdd_e1
  }
  IO_NORTH {
    u_pad_iovdd_n0 u_pad_iovss_n0
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
    u_pad_vdd_n0 u_pad_vss_n0 u_pad_clk u_pad_rst_n u_pad_vdd_n1 u_pad_vss_n1
    u_pad_pps u_pad_downlink_ready
    u_pad_iovss_n1 u_pad_iovdd_n1
  }
  IO_SOUTH {
    u_pad_iovdd_s0 u_pad_iovss_s0
    u_pad_jtag_tck u_pad_jtag_tms u_pad_jtag_tdi u_pad_jtag_tdo u_pad_jtag_trst_n
    u_pad_vdd_s0 u_pad_vss_s0
    u_pad_test_mode u_pad_scan_en u_pad_bist_done
    u_pad_vdd_s1 u_pad_vss_s1
    u_pad_iovss_s1 u_pad_iovdd_s1
  }
}

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# I/O rows inside the seal ring and bond pad band
set pad_height 180
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $::env(PAD_OFFSET)

# West and east rows run south to north, north and south rows west to east.
set block [ord::get_db_block]
set ring_pads [concat {*}[dict values $pad_rows]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_IOPad*" $master] && [$inst getName] ni $ring_pads} {
    utl::error FLW 11 "pad [$inst getName] has no place in the ring"
  }
}
dict for {row pads} $pad_rows {
  foreach name $pads {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 10 "pad $name of $row is not in the netlist"
    }
  }
  place_pads -row $row {*}$pads
}

# corners and fill; a filler always separates two pads
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row [dict keys $pad_rows] {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# A bond pad sits outside each pad cell, between it and the seal ring, and
# the top-level port lies on the bond pad.
place_bondpad -bond $::env(BONDPAD) u_pad_* -offset [list 5.0 [expr {-$::env(PAD_OFFSET) / 2.0}]]
set bond_prefix {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BONDPAD)} {
    regexp {^(.*)u_pad_} [$inst getName] -> bond_prefix
    break
  }
}
place_io_terminals ${bond_prefix}u_pad_*/pad

# Signals stay on Metal5 and below, so each signal port's pin moves from
# the bond pad's TopMetal2 to its Metal5, which the bond pad also has.
set port_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus FIRM
  }
}
remove_io_rows
