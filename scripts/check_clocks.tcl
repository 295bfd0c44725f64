# Clock tree figures of one mode at one corner; scripts/clocks.mk runs one session for each

set failures 0
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# An empty CLOCK_SPEF means parasitics estimated from placement.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set note [expr {$spef eq "" ? " (parasitics estimated from placement)" : ""}]

proc say {text} {
  puts "$text $::mode $::corner$::note"
}

proc fail {text} {
  say "FAIL $text"
  incr ::failures
}

proc judge {ok text} {
  if {$ok} {
    say "PASS $text"
  } else {
    fail $text
  }
}

proc finish {} {
  if {$::failures > 0} {
    say "check_clocks: $::failures failed"
    exit 1
  }
  say "check_clocks: all passed"
  exit 0
}

# The specification's limits. CLOCK_MAX_INSERTION_NS, CLOCK_MAX_SKEW_NS and
# CLOCK_MAX_PIN_SLEW_NS may tighten them, never loosen them.
proc limit {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {$::env($name) > $default} {
    fail "$name = $::env($name) would loosen the specification's $default"
    finish
  }
  return $::env($name)
}

set max_insertion [limit CLOCK_MAX_INSERTION_NS 3.5]
set max_skew [limit CLOCK_MAX_SKEW_NS 0.6]
set max_clock_pin_slew [limit CLOCK_MAX_PIN_SLEW_NS 0.150]

# views of the one corner
set suffixes {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
  fail "unknown corner $corner"
  finish
}
lassign [dict get $suffixes $corner] cell_suffix io_suffix sram_suffix
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sdc constraints/$mode.sdc
foreach file [list $::env(CLOCK_ODB) $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
    finish
  }
}
if {$spef ne "" && ![file exists $spef]} {
  fail "missing SPEF $spef"
  finish
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $cell_lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_suffix.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(CLOCK_ODB)

# A Liberty library states a slew as the time between two thresholds of the
# swing, divided by its slew derate, and the timer gives each pin's slew in
# the measure of the pin's own library: the standard cells' 20 to 80% with
# derate 1 (0.6 of a full ramp), the pads' 10 to 90% and the SRAMs' 30 to
# 70% with derate 0.5 (both 0.8 of a full ramp). The specification's clock
# pin limit is read in the standard cells' measure, as the sign-off reads it
# at the register clock pins, so a macro pin's slew is converted to it
# before that limit is applied. Liberty's own limits are compared in the
# pin's own measure. A library without its thresholds stops the check.
proc slew_measure {file} {
  set handle [open $file]
  set text [read $handle 200000]
  close $handle
  set values {}
  foreach name {slew_lower_threshold_pct_rise slew_upper_threshold_pct_rise
      slew_lower_threshold_pct_fall slew_upper_threshold_pct_fall slew_derate_from_library} {
    if {![regexp "\\m$name\\s*:\\s*(\[0-9.\]+)" $text -> value]} {
      fail "no $name in $file"
      finish
    }
    dict set values $name $value
  }
  dict with values {
    if {$slew_lower_threshold_pct_rise != $slew_lower_threshold_pct_fall
        || $slew_upper_threshold_pct_rise != $slew_upper_threshold_pct_fall} {
      fail "rise and fall slew thresholds differ in $file"
      finish
    }
    return [expr {($slew_upper_threshold_pct_rise - $slew_lower_threshold_pct_rise) / 100.0 / $slew_derate_from_library}]
  }
}
set measures {}
foreach library [get_libs *] {
  dict set measures [get_name $library] [slew_measure [get_property $library filename]]
}
set cell_measure [slew_measure $cell_lib]
say "slew measures (fraction of a full ramp): $measures"

# a pin's slew in the standard cells' measure
proc cell_measure_slew {pin slew} {
  set cell [get_cells -of_objects $pin]
  set library [get_name [get_property [get_lib_cells -of_objects $cell] library]]
  if {![dict exists $::measures $library]} {
    fail "no slew measure for library $library of [get_full_name $pin]"
    return $slew
  }
  return [expr {$slew * $::cell_measure / [dict get $::measures $library]}]
}

# The SDC's port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef eq ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
say "check_clocks on $::env(CLOCK_ODB), parasitics [expr {$spef eq "" ? "estimated" : "from $spef"}]"

# The path walk below reads arrivals without updating timing itself.
report_worst_slack -max > /dev/null

# Latest and earliest latency of one clock at a pin, in ns from the clock's
# own edge, so an inverted branch reads against the falling edge
proc latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark]} continue
      if {$name ne [get_name $clock]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [$clock time $edge]) * 1e9}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } else {
        dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
      }
    }
    $paths finish
  }
  return $found
}

# Cells without a Liberty view (bond pads) carry no timing, and the timer
# must not be asked about their pins.
proc has_view {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || $cell eq "NULL"} {
    return 1
  }
  set master [get_property $cell ref_name]
  if {![dict exists $::views $master]} {
    dict set ::views $master [expr {[llength [get_lib_cells -quiet $master]] > 0}]
  }
  return [dict get $::views $master]
}
set views {}

proc clock_names {pin} {
  set names {}
  if {![has_view $pin]} {
    return $names
  }
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Register and macro clock pins that a clock reaches
set clock_pins [all_registers -clock_pins]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]} {
      lappend clock_pins $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}

set clock_pins [lsort -unique $clock_pins]

proc is_macro_pin {pin} {
  return [dict exists $::macro_pins [get_full_name $pin]]
}

# Tree nets of a clock, walked back from its sinks to the source
proc tree_nets {clock sinks} {
  set nets {}
  set todo $sinks
  while {[llength $todo] > 0} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [dict exists $nets [get_full_name $net]]} continue
    dict set nets [get_full_name $net] $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {[get_name $clock] in [clock_names $input]} {
          lappend todo $input
        }
      }
    }
  }
  return [dict values $nets]
}

# The net on a pin; a top-level port's net comes from the database
proc pin_net {pin} {
  if {[get_property $pin is_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return ""
    }
    return [sta::find_net [[$bterm getNet] getName]]
  }
  return [get_nets -quiet -of_objects $pin]
}

# Pins from an output port back to the registers that drive it, and those
# registers' clock pins
proc output_cone {port} {
  set pins {}
  set registers {}
  set seen {}
  set todo [list $port]
  while {[llength $todo] > 0} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [pin_net $pin]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    lappend pins {*}[get_pins -of_objects $net]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction != input"] {
      if {[get_property $driver is_port] || ![has_view $driver]} continue
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set clocked {}
      foreach input $inputs {
        if {[has_view $input] && [get_property $input is_register_clock]} {
          lappend clocked $input
        }
      }
      if {[llength $clocked] > 0} {
        lappend registers {*}$clocked
        continue
      }

      # The clock runs through pads, buffers and mux data inputs. A mux's
      # select is test control and no part of the clock path.
      set kind [pin_kind $driver]
      foreach input $inputs {
        if {$kind in {pad buffer inverter} || ($kind eq "mux" && [get_property $input lib_pin_name] ne "S")} {
          lappend todo $input
        }
      }
    }
  }
  return [list $pins $registers]
}

# Liberty's (or the SDC's) slew limit of every pin on a net, as the timer applies it
proc slew_limits {net} {
  set count [llength [get_pins -of_objects $net]]
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -verbose -max_count [expr {$count + 2}] -digits 4
  set text [sta::redirect_string_end]
  set limits {}
  foreach {-> name value} [regexp -all -inline {Pin (\S+) [v^][^\n]*\nmax slew\s+(\S+)} $text] {
    dict set limits $name $value
  }
  return $limits
}

proc pin_kind {pin} {
  if {![has_view $pin]} {
    return "no view"
  }
  if {[get_property $pin is_register_clock]} {
    return "clock pin"
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return "port"
  }
  set master [get_property $cell ref_name]
  foreach {pattern kind} {*slgcp* gate *lgcp* gate *mux* mux *buf* buffer *inv* inverter *IOPad* pad} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  if {[get_property $pin is_clock]} {
    return "clock input"
  }
  return "data"
}

# The timer's own skew (late launch, early capture, with CRPR) is printed
# beside ours. report_clock_skew -clocks stops on a Tcl error in this
# OpenSTA, so every clock is reported at once and the text split by name.
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set skew_report [sta::redirect_string_end]
proc timer_skew {clock} {
  if {[regexp "Clock [get_name $clock]\n(?:\[^\n\]*\n)*?\\s*(\\S+) setup skew" $::skew_report -> value]} {
    return $value
  }
  return "none"
}

# insertion and skew limits, for every tree at the slow corner
set slow [string match slow* $corner]
set typical [string match typ* $corner]

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} continue
  set sources [get_property $clock sources]

  # A clock generated on an output port is measured at that port, beside the
  # registers that drive its pad.
  set forwarded 0
  if {[llength $sources] == 1 && [get_property [lindex $sources 0] direction] eq "output"} {
    set forwarded 1
  }

  if {$forwarded} {
    set port [sta::find_pin [get_full_name [lindex $sources 0]]]
    set at_port [latency $port $clock]
    if {![dict exists $at_port max]} {
      fail "$name reaches no arrival at its port"
      continue
    }
    say "$name insertion at port [get_full_name $port]: max [format %.3f [dict get $at_port max]] min [format %.3f [dict get $at_port min]] ns"
    lassign [output_cone $port] cone launch
    set times {}
    foreach pin [lsort -unique $launch] {
      foreach master [get_property $pin clocks] {
        set late [latency $pin $master]
        if {[dict exists $late max]} {
          dict lappend times [get_name $master] [dict get $late max]
        }
      }
    }
    if {[dict size $times] == 0} {
      fail "$name has no launch registers"
      continue
    }
    dict for {master values} $times {
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      say "$name launch registers on $master: [llength $values], arrival [format %.3f [tcl::mathfunc::min {*}$values]] to [format %.3f [tcl::mathfunc::max {*}$values]] ns, skew [format %.3f $spread] ns"
    }
    set sinks [list $port]
  } else {
    set sinks {}
    foreach pin $clock_pins {
      if {$name in [clock_names $pin]} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] == 0} {
      fail "$name reaches no register or macro clock pin"
      continue
    }

    # insertion and skew over the sinks, pad included
    set late {}
    set early {}
    set register_late {}
    set latest ""
    set earliest ""
    foreach pin $sinks {
      set times [latency $pin $clock]
      if {![dict exists $times max]} {
        fail "$name has no arrival at [get_full_name $pin]"
        continue
      }
      set time [dict get $times max]
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
      }
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
      }
      lappend late $time
      lappend early [dict get $times min]
      if {![is_macro_pin $pin]} {
        lappend register_late $time
      }
    }
    set count [llength $late]
    set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    say "$name sinks $count, late insertion max [format %.3f $insertion] min [format %.3f [lindex $earliest 0]] mean [format %.3f $mean] ns, early min [format %.3f [tcl::mathfunc::min {*}$early]] ns"
    say "$name latest [lindex $latest 1], earliest [lindex $earliest 1]"
    say "$name skew [format %.3f $skew] ns (late arrivals), [format %.3f $early_skew] ns (early), report_clock_skew [timer_skew $clock] ns"
    if {[llength $register_late] > 0 && [llength $register_late] < $count} {
      set register_skew [expr {[tcl::mathfunc::max {*}$register_late] - [tcl::mathfunc::min {*}$register_late]}]
      say "$name registers alone: [llength $register_late] sinks, insertion [format %.3f [tcl::mathfunc::min {*}$register_late]] to [format %.3f [tcl::mathfunc::max {*}$register_late]] ns, skew [format %.3f $register_skew] ns"
    }

    if {$slow} {
      judge [expr {$insertion <= $max_insertion}] "$name insertion [format %.3f $insertion] ns, limit $max_insertion"
      judge [expr {$skew <= $max_skew}] "$name skew [format %.3f $skew] ns, limit $max_skew"
    }
  }

  # slew at every pin of the tree; a forwarded clock's tree is the cone from
  # its launch register to the pad
  if {$forwarded} {
    set pins $cone
  } else {
    set pins {}
    foreach net [tree_nets $clock $sinks] {
      lappend pins {*}[get_pins -of_objects $net]
    }
  }
  set checked 0
  set ports 0
  set rows {}
  set limits {}
  foreach pin $pins {
    set kind [pin_kind $pin]
    if {$kind eq "port" || $kind eq "no view"} {
      incr ports
      continue
    }

    # A pad's outside pin drives the board's 10 pF, beyond its Liberty range,
    # so it is printed here and judged by the sign-off's own pad limits.
    if {$kind eq "pad" && [get_property $pin direction] ne "input" && [get_property $pin lib_pin_name] eq "pad"} {
      say "$name outside pad pin [get_full_name $pin] slew [format %.3f [get_property $pin slew_max]] ns, not judged here"
      continue
    }
    set net [pin_net $pin]
    set net_name [get_full_name $net]
    if {![dict exists $limits $net_name]} {
      dict set limits $net_name [slew_limits $net]
    }
    set pin_name [get_full_name $pin]
    if {![dict exists $limits $net_name $pin_name]} {
      fail "$name: no slew limit found for $pin_name ($kind)"
      continue
    }
    set limit [dict get $limits $net_name $pin_name]
    set source liberty
    set slew [get_property $pin slew_max]

    # The typical-corner clock pin limit covers every Liberty clock input:
    # the registers', the macros' (BIST clocks too) and each clock gate's,
    # in the standard cells' measure. Liberty's limit, in the pin's own
    # measure, is judged as well.
    if {$typical && [get_property $pin is_clock]} {
      set cell_slew [cell_measure_slew $pin $slew]
      lappend rows [list [expr {$cell_slew / $max_clock_pin_slew}] $cell_slew $max_clock_pin_slew "clock pin, 20-80%" $kind $pin_name]
      if {abs($cell_slew - $slew) > 1e-6 * $slew} {
        say "$name macro pin $pin_name slew [format %.4f $slew] ns in its library's measure, [format %.4f $cell_slew] ns at 20-80%"
      }
    }
    incr checked
    lappend rows [list [expr {$slew / $limit}] $slew $limit $source $kind $pin_name]
  }
  if {$checked == 0} {
    fail "$name has no tree pins"
    continue
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > 1.0} {
      incr over
    }
  }
  foreach row [lrange $rows 0 4] {
    lassign $row ratio slew limit source kind pin_name
    say "$name slew [format %.3f $slew] ns of [format %.3f $limit] ($source limit) at $kind $pin_name"
  }
  set worst [lindex $rows 0]
  judge [expr {$over == 0}] "$name slew at $checked tree pins ($ports ports and bond pads without a limit), $over over, worst [format %.3f [lindex $worst 1]] ns of [format %.3f [lindex $worst 2]] at [lindex $worst 5]"
}

finish
