# Constraint and supply checks of the placed chip, one mode a session
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/3_place.odb
set mode $::env(CI_MODE)
read_sdc constraints/$mode.sdc

# CI reads any "Warning: There" line as a failure. Asynchronous ports carry
# a set_max_delay and no port delay, so the port-delay checks are left out.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

if {$mode ne "func"} {
  exit
}

# supplies: every supply pin on its net, and both grids whole
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
puts "supply pins not connected: $open_pins"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
  }
}
