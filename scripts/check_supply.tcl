# Supply check: power, static drop, current density and pad currents of each activity set

set drop_limit_pct 2.0
set density_limit_pct 60.0
set margin 1.25

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc env_or_fail {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "supply: $name is not set"
  }
  return $::env($name)
}

proc read_dict {path} {
  if {![file readable $path]} {
    fail "supply: $path is missing"
  }
  set stream [open $path]
  set data [read $stream]
  close $stream
  return $data
}

proc write_dict {path data} {
  set stream [open $path w]
  puts $stream $data
  close $stream
}

# DCCURRENTDENSITY of every layer in the technology LEF: mA per um of width
# on a routing layer, mA per cut on a cut layer
proc lef_limits {path} {
  set limits {}
  set layer ""
  foreach line [split [read_dict $path] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(ROUTING|CUT)\s*;} $line -> found]} {
      set type $found
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;} $line -> value]} {
      dict set limits $layer [list $type $value]
    }
  }
  return $limits
}

set step [env_or_fail SUPPLY_STEP]
set build [env_or_fail SUPPLY_BUILD]

if {$step eq "analyze"} {
  set set_name [env_or_fail SUPPLY_SET]
  set odb [env_or_fail SUPPLY_ODB]
  set activity [env_or_fail SUPPLY_ACTIVITY]
  set sdc [env_or_fail SUPPLY_SDC]
  set out [file join $build $set_name]
  file mkdir $out
  file delete -force [file join $out summary.tcl]
  foreach path [list $odb $activity $sdc] {
    if {![file readable $path]} {
      fail "supply $set_name: $path is missing"
    }
  }

  # one corner a session, so that no corner's delays reach another's power
  set corner [env_or_fail SUPPLY_CORNER]
  set libs [env_or_fail SUPPLY_LIBS]
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  read_sdc $sdc
  set spef [expr {[info exists ::env(SUPPLY_SPEF)] ? $::env(SUPPLY_SPEF) : ""}]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      fail "supply $set_name: $spef is missing"
    }
    read_spef $spef
    set parasitics "extracted"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # activity from the set's simulation, or a vectorless stand-in
  if {[file extension $activity] eq ".vcd"} {
    read_vcd -scope [env_or_fail SUPPLY_SCOPE] $activity
    set source "VCD [file tail $activity]"

    # A duty over 1 means that the reader misplaced the file's time stamps.
    set misread 0
    foreach pin [get_pins -of_objects [all_registers]] {
      set duty [lindex [get_property $pin activity] 1]
      if {[string is double -strict $duty] && $duty > 1.0 + 1e-6} {
        if {$misread < 3} {
          puts "FAIL supply $set_name: [get_full_name $pin] reads a duty of $duty from [file tail $activity]"
        }
        incr misread
      }
    }
    if {$misread > 0} {
      fail "supply $set_name: $misread register pins read a duty over 1 from [file tail $activity]"
    }
  } else {
    source $activity
    set source "vectorless ([file tail $activity])"
  }
  puts "supply $set_name: power at [clock format [clock seconds] -format %T]"
  report_power > [file join $out power.rpt]

  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  set total 0.0
  set pads 0.0
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst $scene]
    set watts [lindex $power 3]
    if {![string is double -strict $watts] || $watts != $watts} {
      fail "supply $set_name: no power for [get_full_name $inst] ($power)"
    }
    set total [expr {$total + $watts}]
    if {[string match PAD* [[[sta::sta_to_db_inst $inst] getMaster] getType]]} {
      set pads [expr {$pads + $watts}]
    }
  }

  # Pads draw their Liberty figure from the I/O supply as much as from the
  # core, so the grid carries every instance but them.
  foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
      psm::set_inst_power $inst $scene 0.0
    }
  }

  # Feed points: the block pins inside the core supply pads. The pad
  # terminals at the bond pads carry no grid shape, so they are dropped in
  # this session.
  set pad_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "PAD_POWER"} {
      set box [$inst getBBox]
      dict set pad_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set feeds {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      fail "supply $set_name: $net_name has no block pin"
    }
    foreach bpin [$bterm getBPins] {
      set inside ""
      foreach box [$bpin getBoxes] {
        dict for {pad area} $pad_boxes {
          lassign $area x1 y1 x2 y2
          if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
            set inside $pad
            dict lappend feeds $net_name [list $pad [[$box getTechLayer] getName] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if {$inside eq ""} {
        odb::dbBPin_destroy $bpin
      }
    }
    set fed [expr {[dict exists $feeds $net_name] ? [llength [dict get $feeds $net_name]] : 0}]
    if {$fed != 6} {
      fail "supply $set_name: $net_name has block pins inside $fed pads, not 6"
    }
  }

  set volts 0
  foreach lib $libs {
    if {[string match *stdcell* $lib] && [regexp {nom_voltage\s*:\s*([\d.]+)} [read_dict $lib] -> volts]} break
  }
  if {$volts <= 0} {
    fail "supply $set_name: the $corner standard cell Liberty gives no nom_voltage"
  }
  set_pdnsim_net_voltage -net VDD -voltage $volts
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  set limits [lef_limits [env_or_fail TECH_LEF]]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {25 * $dbu}]
  set via_reach [expr {5 * $dbu}]
  set summary [dict create set $set_name odb $odb source $source parasitics $parasitics \
    total_w $total pad_w $pads volts $volts corner $corner]

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    puts "supply $set_name: checking $net_name at [clock format [clock seconds] -format %T]"
    if {[catch {check_power_grid -net $net_name} message]} {
      fail "supply $set_name: $net_name is not in one piece: $message"
    }
    puts "supply $set_name: solving $net_name at [clock format [clock seconds] -format %T]"
    set voltage_file [file join $out $net_name.voltage.csv]
    set current_file [file join $out $net_name.current.csv]
    file delete -force $voltage_file $current_file
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file \
                  -enable_em -em_outfile $current_file} message]} {
      fail "supply $set_name: analyze_power_grid cannot solve $net_name: $message"
    }

    # worst drop over the cells and macros
    set worst_drop -1.0
    set worst_at ""
    set stream [open $voltage_file]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      fail "supply $set_name: unexpected header in $voltage_file: $header"
    }
    set rows 0
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        fail "supply $set_name: unparsed line in $voltage_file: $line"
      }
      lassign $fields name terminal layer x y voltage
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst ne "NULL" && [string match PAD* [[$inst getMaster] getType]]} continue
      if {![string is double -strict $voltage] || $voltage != $voltage} {
        fail "supply $set_name: no voltage for $name in $voltage_file"
      }
      set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
      if {$drop > $worst_drop} {
        set worst_drop $drop
        set worst_at "$name ($x, $y)"
      }
      incr rows
    }
    close $stream
    if {$rows == 0} {
      fail "supply $set_name: $voltage_file holds no cell"
    }

    puts "supply $set_name: reading the currents of $net_name at [clock format [clock seconds] -format %T]"

    # grid shapes by layer and bucket, to find the wire or via under each
    # resistor of the current file
    array unset wires
    array unset vias
    set via_cuts {}
    set via_layer {}
    set via_where {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set cuts 0
          set cut_layer ""
          foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if {[$layer getType] eq "CUT"} {
              incr cuts
              set cut_layer [$layer getName]
            }
          }
          set key "[[$via getBottomLayer] getName]/[[$via getTopLayer] getName]"
          set id [llength $via_cuts]
          lappend via_cuts $cuts
          lappend via_layer $cut_layer
          lappend via_where [format "(%.2f, %.2f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
          set target vias
          set entry [concat $rect $id]
        } else {
          set key [[$box getTechLayer] getName]
          set target wires
          set entry $rect
        }
        for {set bx [expr {[lindex $rect 0] / $bucket}]} {$bx <= [lindex $rect 2] / $bucket} {incr bx} {
          for {set by [expr {[lindex $rect 1] / $bucket}]} {$by <= [lindex $rect 3] / $bucket} {incr by} {
            lappend ${target}($key,$bx,$by) $entry
          }
        }
      }
    }

    set stream [open $current_file]
    gets $stream header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
      fail "supply $set_name: unexpected header in $current_file: $header"
    }
    set worst {}
    set judged 0
    set in_pins 0
    set via_current {}
    set pad_current {}
    # The pads' own rails are in the solver's model and run from pad to pad,
    # and vias let current cross between the two layers of a strap. So a
    # pad's current is taken across its strap where the strap has one layer
    # and no via, beyond the pad's own pin shapes.
    set planes {}
    set die [$block getDieArea]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set strap_shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        if {$layer ni {via TopMetal1 TopMetal2}} continue
        lappend strap_shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach feed [dict get $feeds $net_name] {
      lassign $feed pad layer fx1 fy1 fx2 fy2
      lassign [dict get $pad_boxes $pad] px1 py1 px2 py2
      set inst [$block findInst $pad]
      set master [$inst getMaster]
      set pin_depth 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box yMin] >= [$master getHeight] / 2} {
              set pin_depth [expr {max($pin_depth, [$box yMax])}]
            }
          }
        }
      }
      set dx [expr {($px1 + $px2) / 2 - $middle_x}]
      set dy [expr {($py1 + $py2) / 2 - $middle_y}]
      if {abs($dx) > abs($dy)} {
        set axis x
        set outward [expr {$dx < 0 ? 1 : -1}]
        set base [expr {$dx < 0 ? $px1 : $px2}]
        set low $fy1
        set high $fy2
      } else {
        set axis y
        set outward [expr {$dy < 0 ? 1 : -1}]
        set base [expr {$dy < 0 ? $py1 : $py2}]
        set low $fx1
        set high $fx2
      }
      set edge ""
      for {set depth [expr {$pin_depth + $dbu / 2}]} {$depth < $pin_depth + 100 * $dbu} {incr depth [expr {$dbu / 2}]} {
        set place [expr {$base + $outward * $depth}]
        set layers {}
        foreach shape $strap_shapes {
          lassign $shape layer sx1 sy1 sx2 sy2
          if {$axis eq "x"} {
            set covers [expr {$sx1 <= $place && $place <= $sx2 && $sy1 < $high && $sy2 > $low}]
          } else {
            set covers [expr {$sy1 <= $place && $place <= $sy2 && $sx1 < $high && $sx2 > $low}]
          }
          if {$covers} {
            lappend layers $layer
          }
        }
        set layers [lsort -unique $layers]
        if {[llength $layers] == 1 && $layers ne "via"} {
          set edge $place
          break
        }
      }
      if {$edge eq ""} {
        fail "supply $set_name: the strap of $pad has no stretch of one layer without vias"
      }
      lappend planes [list $pad $axis $edge [expr {-$outward}] $low $high]
      puts "supply $set_name: $pad strap current taken at $axis = [expr {$edge / double($dbu)}] um"
    }

    set stream [open $current_file]
    gets $stream header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
      fail "supply $set_name: unexpected header in $current_file: $header"
    }
    set worst {}
    set judged 0
    set in_pins 0
    set via_current {}
    set pad_current {}
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 7} {
        fail "supply $set_name: unparsed line in $current_file: $line"
      }
      lassign $fields layer0 x0 y0 layer1 x1 y1 current
      if {![string is double -strict $current] || $current != $current} {
        fail "supply $set_name: no current in $current_file: $line"
      }
      set amps [expr {abs($current)}]
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      set mx [expr {($x0 + $x1) / 2}]
      set my [expr {($y0 + $y1) / 2}]
      set key [expr {$mx / $bucket}],[expr {$my / $bucket}]

      # current through each entry strap where it leaves its pad
      foreach plane $planes {
        lassign $plane pad axis edge outward low high
        if {$axis eq "x"} {
          set across0 $x0
          set across1 $x1
          set along $my
        } else {
          set across0 $y0
          set across1 $y1
          set along $mx
        }
        if {$along < $low || $along > $high} continue
        set inside0 [expr {$outward * ($edge - $across0) > 0}]
        set inside1 [expr {$outward * ($edge - $across1) > 0}]
        if {$inside0 != $inside1} {
          dict set pad_current $pad [expr {([dict exists $pad_current $pad] ? [dict get $pad_current $pad] : 0.0) + $amps}]
        }
      }

      if {$layer0 ne $layer1} {
        # The solver ties a via to the nearest nodes of its two layers, which
        # may lie just off it, so the nearest via within 5 um is taken.
        set found ""
        foreach {px py} [list $mx $my $x1 $y1 $x0 $y0] {
          set point_key [expr {$px / $bucket}],[expr {$py / $bucket}]
          foreach pair [list $layer0/$layer1 $layer1/$layer0] {
            if {![info exists vias($pair,$point_key)]} continue
            foreach entry $vias($pair,$point_key) {
              lassign $entry rx1 ry1 rx2 ry2 id
              if {$px >= $rx1 && $px <= $rx2 && $py >= $ry1 && $py <= $ry2} {
                set found $id
                break
              }
            }
            if {$found ne ""} break
          }
          if {$found ne ""} break
        }
        if {$found eq ""} {
          set nearest ""
          foreach pair [list $layer0/$layer1 $layer1/$layer0] {
            if {![info exists vias($pair,$key)]} continue
            foreach entry $vias($pair,$key) {
              lassign $entry rx1 ry1 rx2 ry2 id
              set distance [expr {hypot(max($rx1 - $mx, 0, $mx - $rx2), max($ry1 - $my, 0, $my - $ry2))}]
              if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $id]
              }
            }
          }
          if {$nearest eq "" || [lindex $nearest 0] > $via_reach} {
            fail "supply $set_name: no via of $net_name under the resistor $line"
          }
          set found [lindex $nearest 1]
        }
        dict set via_current $found [expr {([dict exists $via_current $found] ? [dict get $via_current $found] : 0.0) + $amps}]
        continue
      }

      # A resistor inside no grid shape lies in a cell's or macro's own pin.
      set along_x [expr {abs($x1 - $x0) >= abs($y1 - $y0)}]
      set width 0
      if {[info exists wires($layer0,$key)]} {
        foreach rect $wires($layer0,$key) {
          lassign $rect rx1 ry1 rx2 ry2
          if {$mx < $rx1 || $mx > $rx2 || $my < $ry1 || $my > $ry2} continue
          set across [expr {$along_x ? $ry2 - $ry1 : $rx2 - $rx1}]
          if {$across > $width} {
            set width $across
          }
        }
      }
      if {$width == 0} {
        incr in_pins
        continue
      }
      if {![dict exists $limits $layer0]} {
        fail "supply $set_name: the LEF gives no DCCURRENTDENSITY for $layer0"
      }
      set limit_ma [expr {[lindex [dict get $limits $layer0] 1] * $width / double($dbu)}]
      set ratio [expr {1e3 * $amps / $limit_ma}]
      incr judged
      if {![dict exists $worst $layer0] || $ratio > [lindex [dict get $worst $layer0] 0]} {
        dict set worst $layer0 [list $ratio [expr {1e3 * $amps}] [expr {$width / double($dbu)}] \
          [format "(%.2f, %.2f)" [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]]
      }
    }
    close $stream
    if {$judged == 0} {
      fail "supply $set_name: $current_file holds no grid resistor"
    }

    # vias: each array's current shared by its cuts
    set via_count 0
    dict for {id amps} $via_current {
      set layer [lindex $via_layer $id]
      set cuts [lindex $via_cuts $id]
      if {![dict exists $limits $layer]} {
        fail "supply $set_name: the LEF gives no DCCURRENTDENSITY for $layer"
      }
      set ratio [expr {1e3 * $amps / $cuts / [lindex [dict get $limits $layer] 1]}]
      incr via_count
      if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $ratio [expr {1e3 * $amps / $cuts}] $cuts [lindex $via_where $id]]
      }
    }

    dict set summary $net_name drop_v $worst_drop
    dict set summary $net_name drop_at $worst_at
    dict set summary $net_name worst $worst
    dict set summary $net_name resistors $judged
    dict set summary $net_name in_pins $in_pins
    dict set summary $net_name vias $via_count
    dict set summary $net_name pads $pad_current
  }
  write_dict [file join $out summary.tcl] $summary
  puts "supply $set_name: solved on $odb, $source"
  exit 0
}

if {$step ne "judge"} {
  fail "supply: SUPPLY_STEP is $step, not analyze or judge"
}

# Judge: every run at 1.25 times the largest supply current of any set at
# any corner. Static drop and currents are linear in the load, so one solve
# a run serves any scale.
set sets [env_or_fail SUPPLY_SETS]
set results {}
foreach set_name $sets {
  dict set results $set_name [read_dict [file join $build $set_name summary.tcl]]
}
set peak_a 0.0
set peak_set ""
dict for {set_name result} $results {
  set watts [dict get $result total_w]
  set amps [expr {$watts / [dict get $result volts]}]
  puts [format "INFO power %s: %.2f mW total, %.2f mW in the pads, %.2f mA at %.2f V, %s corner, %s, parasitics %s, on %s" \
    $set_name [expr {1e3 * $watts}] [expr {1e3 * [dict get $result pad_w]}] [expr {1e3 * $amps}] \
    [dict get $result volts] [dict get $result corner] [dict get $result source] [dict get $result parasitics] \
    [dict get $result odb]]
  if {$amps > $peak_a} {
    set peak_a $amps
    set peak_set $set_name
  }
}
dict for {set_name result} $results {
  if {$set_name ne $peak_set} {
    puts [format "INFO peak: %s draws %.1f%% more current than %s" $peak_set \
      [expr {100.0 * ($peak_a * [dict get $result volts] / [dict get $result total_w] - 1)}] $set_name]
  }
}

# Each run is scaled by its own current, pads included, so that the chip
# draws 1.25 times the peak. The grid itself carries the total less the pads.
set failed 0
dict for {set_name result} $results {
  set scale [expr {$margin * $peak_a * [dict get $result volts] / [dict get $result total_w]}]
  set volts [dict get $result volts]
  set tag [format "%s x%.3f, %s" $set_name $scale [dict get $result source]]
  foreach net_name {VDD VSS} {
    set drop [expr {100.0 * $scale * [dict get $result $net_name drop_v] / $volts}]
    set verdict [expr {$drop <= $drop_limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%s ir_drop %s %s: %.3f%% of %.2f V at %s (at most %.1f%%)" $verdict $tag $net_name \
      $drop $volts [dict get $result $net_name drop_at] $drop_limit_pct]
  }
  foreach net_name {VDD VSS} {
    dict for {layer figures} [dict get $result $net_name worst] {
      lassign $figures ratio amps size where
      set share [expr {100.0 * $scale * $ratio}]
      set verdict [expr {$share <= $density_limit_pct ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failed
      }
      set unit [expr {[string match *Via* $layer] ? "mA a cut of the $size-cut array at $where" : "mA in $size um at $where"}]
      puts [format "%s current_density %s %s %s: %.1f%% of the LEF limit, %.3f %s (at most %.0f%%)" \
        $verdict $tag $net_name $layer $share [expr {$scale * $amps}] $unit $density_limit_pct]
    }
  }
  foreach net_name {VDD VSS} {
    puts [format "INFO resistors %s %s: %d wire segments and %d via arrays judged, %d segments inside cell or macro pins left out" \
      $set_name $net_name [dict get $result $net_name resistors] [dict get $result $net_name vias] \
      [dict get $result $net_name in_pins]]
    set pad_sum 0.0
    dict for {pad amps} [dict get $result $net_name pads] {
      puts [format "INFO pad_current %s %s %s: %.2f mA; the kit gives the pad no current rating" \
        $tag $net_name $pad [expr {1e3 * $scale * $amps}]]
      set pad_sum [expr {$pad_sum + $amps}]
    }

    # The strap currents must add up to the grid's load, or the pad figures
    # above are not to be trusted.
    set load [expr {([dict get $result total_w] - [dict get $result pad_w]) / $volts}]
    set error [expr {100.0 * abs($pad_sum - $load) / $load}]
    set verdict [expr {[dict size [dict get $result $net_name pads]] == 6 && $error <= 1.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%s pad_sum %s %s: %.2f mA through %d straps against a load of %.2f mA (%.2f%% apart, at most 1%%)" \
      $verdict $tag $net_name [expr {1e3 * $scale * $pad_sum}] [dict size [dict get $result $net_name pads]] \
      [expr {1e3 * $scale * $load}] $error]
  }
}
if {$failed} {
  puts "FAIL supply: $failed targets missed"
  exit 1
}
puts "PASS supply: every target met on [llength $sets] runs"
exit 0
