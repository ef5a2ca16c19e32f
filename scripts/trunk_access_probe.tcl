# How the clock-trunk report's exceptions group into connected runs below met3
#
# The report of scripts/report_clock_trunks.tcl judges each wire shape below met3 on its own: pin access
# when it is at most 5 um long and within 1 um of a pin of its net. A route from a pin up to met3 often
# has two or three such shapes in a row (met1, a jog, met2), and only the first lies within 1 um of the
# pin. This probe joins, for each trunk net of the report, the wire shapes below met3 and the vias between
# them (li1 to met2) into connected runs, where shapes on one layer that touch, and a via and the shapes it
# touches on its two layers, are connected. A run ends at the vias up to met3. For each run it gives the
# total length of its wires, whether it touches a pin of its net (within 1 um), and how many of the
# report's exceptions it holds. It writes one line per run with an exception and a table of counts.
# Reads PROBE_ODB (the database of the report), PROBE_REPORT (the report) and PROBE_OUT. Fails on a report
# without trunk nets, a net that is not in the database, and a net without wires.

read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lower_layers {li1 met1 met2}
set reach [expr {1.0 * $dbu}]

proc fail {message} {
  puts "trunk_access_probe: FAIL $message"
  exit 1
}

proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# Trunk nets and exception locations from the report
set report [open $::env(PROBE_REPORT) r]
set nets [dict create]
set exceptions [dict create]
while {[gets $report line] >= 0} {
  if {![regexp {^\S+\s+(\S+)\s+(wire|via)\s} $line -> net_name kind]} {
    continue
  }
  dict set nets $net_name 1
  if {$kind eq "wire" && [regexp { exception } $line]} {
    if {![regexp {\(([-0-9.]+) ([-0-9.]+)\)-\(([-0-9.]+) ([-0-9.]+)\)\s*$} $line -> x0 y0 x1 y1]} {
      fail "cannot read report line: $line"
    }
    dict lappend exceptions $net_name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}
close $report
if {![dict size $nets]} {
  fail "no trunk net in $::env(PROBE_REPORT)"
}

# Return the shapes of a net's wire: {kind layers box} with kind wire or via, layers the wire's layer or
# the via's bottom and top layer, and box {x0 y0 x1 y1} in database units
proc net_shapes {net} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $box]
      } else {
        lappend shapes [list wire [list [[$shape getTechLayer] getName]] $box]
      }
    }
  }
  return $shapes
}

# Union-find over shape indices
proc find {parent_name index} {
  upvar $parent_name parent
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

set out [open $::env(PROBE_OUT) w]
puts $out "net run_length_um wires touches_pin exceptions first_box_um"
set counts [dict create runs 0 runs_with_exception 0 exceptions 0 exceptions_in_short_pin_runs 0 \
  short_pin_runs_with_exception 0 long_pin_runs 0 exceptions_in_long_pin_runs 0 runs_without_pin 0 \
  exceptions_in_runs_without_pin 0 exceptions_not_found 0]
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    fail "net $net_name of the report is not in the database"
  }
  if {[$net getWire] == "NULL"} {
    fail "net $net_name has no wire"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # The shapes below met3: wires on li1, met1 and met2, and vias with both layers among them
  set lower {}
  foreach shape [net_shapes $net] {
    lassign $shape kind layers box
    set below 1
    foreach layer $layers {
      if {$layer ni $lower_layers} {
        set below 0
      }
    }
    if {$below} {
      lappend lower $shape
    }
  }
  set count [llength $lower]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lower $i] kind_i layers_i box_i
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $lower $j] kind_j layers_j box_j
      if {[box_distance $box_i $box_j] > 0} {
        continue
      }
      set shared 0
      foreach layer $layers_i {
        if {$layer in $layers_j} {
          set shared 1
        }
      }
      if {$shared} {
        set root_i [find parent $i]
        set root_j [find parent $j]
        lset parent $root_i $root_j
      }
    }
  }

  # Gather each run's wires
  set remaining [expr {[dict exists $exceptions $net_name] ? [dict get $exceptions $net_name] : {}}]
  set runs [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend runs [find parent $i] $i
  }
  dict for {root members} $runs {
    set length 0
    set wires 0
    set touches 0
    set held 0
    set first ""
    foreach i $members {
      lassign [lindex $lower $i] kind layers box
      foreach pin $pins {
        if {[box_distance $box $pin] <= $reach} {
          set touches 1
        }
      }
      if {$kind ne "wire"} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {$length + max($x1 - $x0, $y1 - $y0) - $width}]
      incr wires
      if {$first eq ""} {
        set first $box
      }
      # The report gives locations to 0.01 um
      set index 0
      foreach candidate $remaining {
        set close 1
        foreach a $box b $candidate {
          if {abs($a - $b) > 6} {
            set close 0
          }
        }
        if {$close} {
          incr held
          set remaining [lreplace $remaining $index $index]
          break
        }
        incr index
      }
    }
    if {!$wires} {
      continue
    }
    dict incr counts runs
    set length_um [expr {double($length) / $dbu}]
    if {$held} {
      dict incr counts runs_with_exception
      dict incr counts exceptions $held
      if {!$touches} {
        dict incr counts runs_without_pin
        dict incr counts exceptions_in_runs_without_pin $held
      } elseif {$length_um <= 5.0} {
        dict incr counts short_pin_runs_with_exception
        dict incr counts exceptions_in_short_pin_runs $held
      } else {
        dict incr counts long_pin_runs
        dict incr counts exceptions_in_long_pin_runs $held
      }
      puts $out [format "%s %.2f %d %d %d (%s)" $net_name $length_um $wires $touches $held \
        [join [lmap value $first {format %.2f [expr {double($value) / $dbu}]}] " "]]
    }
  }
}

# Every exception of the report must have been found in a run
set listed 0
dict for {net_name boxes} $exceptions {
  incr listed [llength $boxes]
}
dict set counts exceptions_not_found [expr {$listed - [dict get $counts exceptions]}]
puts $out ""
dict for {key value} $counts {
  puts $out [format "%-36s %d" $key $value]
}
close $out
puts "trunk_access_probe: $listed exceptions in the report; [dict get $counts runs_with_exception] runs below met3 hold\
  them: [dict get $counts short_pin_runs_with_exception] touch a pin and are at most 5 um in all\
  ([dict get $counts exceptions_in_short_pin_runs] exceptions), [dict get $counts long_pin_runs] touch a pin and are\
  longer ([dict get $counts exceptions_in_long_pin_runs]), [dict get $counts runs_without_pin] touch no pin\
  ([dict get $counts exceptions_in_runs_without_pin]); [dict get $counts exceptions_not_found] not found"
if {[dict get $counts exceptions_not_found] != 0} {
  fail "[dict get $counts exceptions_not_found] exceptions of the report were not found among the wires"
}
