# Constraint and supply checks of the placed chip, one mode a session
source flow/lib.tcl

read_views
read_db $::env(FLOW_BUILD)/results/3_place.odb
set mode $::env(CI_MODE)
read_sdc constraints/$mode.sdc

# Asynchronous ports carry a set_max_delay and no port delay, so the
# port-delay checks are left out. Every other finding of check_setup fails.
set setup_report $::env(FLOW_BUILD)/reports/check_setup_$mode.txt
sta::redirect_file_begin $setup_report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end

# check_setup also lists endpoints that only a set_max_delay from an
# unclocked port bounds (the first stages of the synchronizers). Each listed
# endpoint is timed once more, and it fails only if no constraint reaches it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set section ""
set file [open $setup_report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> what]} {
    set section $what
    if {![string match "unconstrained endpoint*" $what]} {
      puts "FAIL $line"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match "unconstrained endpoint*" $section]} {
    if {$name ne ""} {
      puts "      $name"
    }
    continue
  }
  if {$name in $clock_ports} {
    puts "clock port $name"
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  set path [find_timing_paths -to $endpoint -path_delay max]
  set slack [expr {$path eq "" ? "INF" : [get_property $path slack]}]
  if {$slack eq "INF" || $slack > 1e29} {
    puts "FAIL unconstrained endpoint $name"
  } else {
    puts "bounded endpoint $name, slack $slack"
  }
}
close $file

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
