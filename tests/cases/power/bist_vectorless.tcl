# Vectorless stand-in for memory BIST on every macro at once

# The SRAMs are enabled and change address and data every core cycle, while
# the logic around them mostly waits, so its nets toggle far less.
set cycle_ns 8.333
set_power_activity -global -density [expr {0.02 / $cycle_ns}] -duty 0.5
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
  foreach pin [get_pins -of_objects $inst -filter {direction == input}] {
    set name [get_property $pin lib_pin_name]
    if {[string match *CLK $name]} continue
    if {[regexp {_(MEN|BIST_EN)$} $name]} {
      set_power_activity -pins $pin -density 0.0 -duty 1.0
    } else {
      set_power_activity -pins $pin -density [expr {0.5 / $cycle_ns}] -duty 0.5
    }
  }
}
