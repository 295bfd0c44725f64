# Scan capture timing of the final chip at one corner; scripts/capture.mk runs one session a corner

set corner $::env(CAPTURE_CORNER)
set odb $::env(CAPTURE_ODB)
set spef $::env(CAPTURE_SPEF)
set margin [expr {[info exists ::env(CAPTURE_MARGIN_NS)] && $::env(CAPTURE_MARGIN_NS) ne "" ? $::env(CAPTURE_MARGIN_NS) : 0.0}]
if {$margin < 0} {
  puts "FAIL CAPTURE_MARGIN_NS = $margin would loosen the check $corner"
  exit 1
}
foreach file [list $odb $spef scripts/capture.sdc constraints/shift.sdc] {
  if {![file exists $file]} {
    puts "FAIL missing $file $corner"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc scripts/capture.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set failures 0
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set slacks [sta::redirect_string_end]
foreach {side kind} {max setup min hold} {
  if {![regexp "worst slack $side (\\S+)" $slacks -> slack] || ![string is double -strict $slack] || $slack > 1e20} {
    puts "FAIL no $kind path in capture $corner"
    incr failures
    continue
  }
  set verdict [expr {$slack >= $margin ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts "$verdict capture $kind worst slack [format %.3f $slack] ns (at least $margin) $corner"
}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3

# Endpoints without a clocked path are the synchronizers' first stages and
# the input registers of pins that the tester holds, which the shift SDC
# bounds by set_max_delay alone. Each is timed once more and fails only if
# no constraint reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unchecked [split [sta::redirect_string_end] "\n"]
set bounded 0
foreach line $unchecked {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> what]} {
    set section $what
    if {![string match "unconstrained endpoint*" $what]} {
      puts "FAIL $line $corner"
      incr failures
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {![info exists section] || ![string match "unconstrained endpoint*" $section]} {
    puts "FAIL $name $corner"
    incr failures
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  set path [find_timing_paths -to $endpoint -path_delay max]
  set slack [expr {$path eq "" ? "INF" : [get_property $path slack]}]
  if {$slack eq "INF" || $slack > 1e29 || $slack < $margin} {
    puts "FAIL endpoint $name, max-delay slack $slack $corner"
    incr failures
  } else {
    incr bounded
  }
}
puts "capture endpoints bounded by set_max_delay alone: $bounded $corner"
if {$failures > 0} {
  puts "check_capture: $failures failed $corner"
  exit 1
}
puts "check_capture: all passed $corner"
exit 0
