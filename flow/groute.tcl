# Global route with repair on the routed parasitics, and antenna repair
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_sram_hold_margin

# As in the clock tree stage, the reply pads are left to sign-off, which
# times rpl_clk one corner at a time.
set_false_path -to [get_ports {rpl_data[*] rpl_valid}]
set_pad_path_margin
set_routing_rules
set_flow_dont_use
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]

# The SRAMs' LEFs carry no antenna values, so a diode stands beside each
# SRAM input and beside each gate that an SRAM output drives.
set diode [get_lib_cells sg13g2_antennanp]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    set pins {}
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend pins $load
        }
      }
    }
    foreach pin $pins {
      set name antenna_[incr diode_count]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
      lassign [[$pin getInst] getLocation] x y
      if {[[[$pin getInst] getMaster] isBlock]} {
        set box [$pin getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
utl::info FLW 50 "$diode_count antenna diodes at SRAM pins"
global_connect
detailed_placement
check_placement

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_pre_repair.txt
report_worst_slack -min -digits 3 >> $reports/groute_pre_repair.txt
report_tns -digits 3 >> $reports/groute_pre_repair.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $reports/groute_pre_repair.txt

unset_case_analysis [get_ports scan_en]
repair_design_margined
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap

# Setup repair can take out buffers that the electrical repair put on long
# wires, so the electrical repair runs again ahead of hold.
unset_case_analysis [get_ports scan_en]
repair_design_margined
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The incremental route keeps every other net's route. On r27 it stopped
# with overflow after the hold buffers where a full route of the same cells
# had none, so on overflow the chip is routed again from scratch, as the
# shift stage does anyway.
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt} message]} {
  utl::warn FLW 92 "incremental route: $message, global route again"
  global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion_final.rpt -verbose
}

apply_trunk_rule $reports/clock_trunk_nets_groute.txt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $reports/groute_antennas.txt

estimate_parasitics -global_routing
report_tns -digits 3 > $reports/groute_tns.txt
report_wns -digits 3 >> $reports/groute_tns.txt
report_worst_slack -max -digits 3 >> $reports/groute_tns.txt
report_worst_slack -min -digits 3 >> $reports/groute_tns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $reports/groute_end.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $reports/groute_end.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/groute_paths.txt
report_design_area

write_db $::env(FLOW_BUILD)/results/5_1_groute.odb
