# Global placement with timing-driven repair, then legal placement
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/2_floorplan.odb
read_sdc constraints/func.sdc
set_routing_rules
set_flow_dont_use
set reports $::env(FLOW_BUILD)/reports

# The nets from the pads to the bond pads lie outside the core, so they get
# no buffers. The pads' core-side nets are repaired like any other.
set_dont_touch [get_nets -of_objects [get_pins u_pad_*/pad]]

# Until the tree is built, the boundary cells that observe the clock pads see
# the whole unbuffered clock net as data (18 ns into 5,500 loads), and repair
# stalls on them. Placement leaves those paths out. Sign-off times them on
# the built tree with the mode's own SDC.
set_false_path -through [get_pins {u_pad_clk/p2c u_pad_smp_clk/p2c}] -to [get_clocks tck]

# rpl_clk has no source latency while core_clk is ideal, so its edge at the
# pad lacks its own register and pad delay (about 7 ns) and every reply pad
# reads that much short. Placement leaves the reply pads to sign-off, which
# times them on the built tree.
set_false_path -to [get_ports {rpl_data[*] rpl_valid}]
set_pad_path_margin

# rpl_clk leaves a core register that also drives data inside the core. Once
# repair puts a buffer on the source path of a generated clock, OpenSTA's
# required-time search fails inside the placer (an assertion in RequiredCmp,
# or RSZ-2008). A buffer therefore takes the register's data loads now, and
# the net left to the pad is kept as it is.
set pad_net [get_nets -of_objects [get_pins u_pad_rpl_clk/c2p]]
set boundary_mux [get_cells -of_objects [get_pins -of_objects $pad_net -filter "direction == output"]]
set clock_net [get_nets -of_objects [get_pins -of_objects $boundary_mux -filter "lib_pin_name == A0"]]
set clock_driver [get_pins -of_objects $clock_net -filter "direction == output"]
if {$clock_driver ni [all_registers -output_pins]} {
  utl::error FLW 30 "rpl_clk pad: [get_full_name $clock_net] is not driven by a register"
}
set data_loads {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {$cell ne $boundary_mux && $cell ne [get_cells -of_objects $clock_driver]} {
    lappend data_loads $pin
  }
}
insert_buffer -buffer_cell sg13g2_buf_2 -net $clock_net -load_pins $data_loads \
  -buffer_name u_core/u_reply_out/rpl_clk_data_buffer -net_name u_core/u_reply_out/rpl_clk_data
set_dont_touch [list $clock_net $pad_net]

# spi_miso's enable follows spi_cs_n through two gates, a pad-to-pad path
# bounded at one core period, of which the output pad takes 4.7 ns. The
# placer pulled the gates to the SPI registers 1.3 mm away (2.5 ns of wire
# on the third pass), so they are fixed between the two pads for global
# placement and only legalised afterwards.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pad_pins [list [[$block findInst u_pad_spi_cs_n] findITerm p2c] [[$block findInst u_pad_spi_miso] findITerm c2p_en]]
set x_sum 0
set y_sum 0
foreach iterm $pad_pins {
  set box [$iterm getBBox]
  incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
}
set inset [ord::microns_to_dbu 10]
set x [expr {min(max($x_sum / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max($y_sum / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
set pass_through {}
foreach path [find_timing_paths -from [get_ports spi_cs_n] -to [get_ports spi_miso] -group_path_count 10 -endpoint_path_count 10] {
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[string match u_pad_* [$inst getName]] || $inst in $pass_through} continue
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pass_through $inst
  }
}
if {[llength $pass_through] == 0} {
  utl::error FLW 31 "no cells found between spi_cs_n and spi_miso"
}
utl::info FLW 32 "[llength $pass_through] cells of the spi_cs_n to spi_miso path fixed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
write_db $::env(FLOW_BUILD)/results/3_global.odb
foreach inst $pass_through {
  $inst setPlacementStatus PLACED
}

# scan chains by location, on the global placement
source flow/scan.tcl

# Synthesis leaves one tie cell a module, so that one net ties the byte
# masks of every SRAM across the chip. Each load gets a tie cell of its
# own, once the chains have taken the ties off the scan outputs.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# electrical repair, then setup at the slow corner and hold at the fast one

# Repair leaves a net held by case analysis alone, so scan_en would keep its
# 8,653 scan enables on one unbuffered net. It is released for the
# electrical repair only.
unset_case_analysis [get_ports scan_en]
repair_design_margined
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose

set_sram_hold_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# Legalization and the hold buffers cost the ACS paths about 0.4 ns, so
# setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap

remove_rebuffer_chains
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells that repair added
global_connect

# reports at the slow corner, with core_clk on its own
estimate_parasitics -placement
report_tns -digits 3 > $reports/place_tns.txt
report_wns -digits 3 >> $reports/place_tns.txt
report_worst_slack -max -digits 3 >> $reports/place_tns.txt
report_worst_slack -min -digits 3 >> $reports/place_tns.txt

set core_tns 0.0
set core_failing 0
foreach path [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0] {
  set core_tns [expr {$core_tns + [get_property $path slack]}]
  incr core_failing
}
set file [open $reports/place_tns.txt a]
puts $file "core_clk tns [format %.3f $core_tns] failing endpoints $core_failing"
close $file

report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 3 > $reports/place_core_end.txt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_core_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_design_area
report_cell_usage

write_db $::env(FLOW_BUILD)/results/3_place.odb
write_def $::env(FLOW_BUILD)/results/3_place.def
