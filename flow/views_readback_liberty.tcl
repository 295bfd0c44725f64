# One chip Liberty view, read by OpenSTA and held to the netlist's ports
read_liberty $::env(VIEWS_LIBERTY)
set library nkongsamba_$::env(VIEWS_CORNER)
set cell [get_lib_cells -quiet $library/nkongsamba]
if {$cell eq ""} {
  puts "FAIL no cell nkongsamba in library $library"
  exit 1
}

# ports of the supply netlist, bus bits one by one
set ports {}
set file [open $::env(VIEWS_PG_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $file

# report_lib_cell stops with a segmentation fault at the clock insertion
# arcs (min and max_clock_tree_path), which have no related pin, so the
# pins and arcs are listed here.
set arcs_to {}
foreach arc [concat {*}[get_timing_edges -of_objects $cell]] {
  set from [$arc from]
  set from_name [expr {$from eq "NULL" ? "" : [get_name $from]}]
  dict lappend arcs_to [get_name [$arc to]] "$from_name [$arc role]"
}

set pins {}
set failures 0
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  set direction [get_property $pin direction]
  set arcs [expr {[dict exists $arcs_to $name] ? [dict get $arcs_to $name] : {}}]
  puts [format "%-16s %-7s %6.3f pF  %s" $name $direction [get_property $pin capacitance] [join $arcs ", "]]
  lappend pins $name
  if {$direction eq "output" && [llength $arcs] == 0} {
    puts "FAIL output $name has no timing arc"
    incr failures
  }
}

foreach port $ports {
  if {$port ni $pins} {
    puts "FAIL port $port has no pin in $library"
    incr failures
  }
}
foreach pin $pins {
  if {$pin ni $ports} {
    puts "FAIL pin $pin of $library is no port of the netlist"
    incr failures
  }
}
if {$failures > 0 || [llength $ports] == 0} {
  puts "FAIL $failures faults in $library against [llength $ports] ports"
  exit 1
}
puts "views readback: $library, [llength $pins] pins on the netlist's [llength $ports] ports,\
  [llength [concat {*}[dict values $arcs_to]]] arcs"
puts "views readback passed"
