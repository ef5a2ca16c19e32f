# Where the exceptions of the clock-trunk report lie: for each wire segment with the status "exception" in
# the report of scripts/report_clock_trunks.tcl, its distance to the nearest pin of its net and to the
# nearest met4 supply strap, and the layers of the net's global-route guides at that place
# Reads PROBE_ODB (the database that the report was made from) and PROBE_REPORT (the report), and writes
# one line for each exception and a table of counts to PROBE_OUT. Fails on a report line that it cannot
# read and on a report without exceptions.

read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "trunk_exception_probe: FAIL $message"
  exit 1
}

proc box_distance {x0 y0 x1 y1 box} {
  set dx [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y1, $y0 - [$box yMax]))}]
  return [expr {hypot($dx, $dy)}]
}

# The met4 straps of the supply nets, longer than 100 um
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "met4" || [$box getDY] < 100 * $dbu} {
        continue
      }
      lappend straps $box
    }
  }
}
if {![llength $straps]} {
  fail "no met4 supply strap in $::env(PROBE_ODB)"
}

# Exception lines: clock net kind layer width length rule status location
set report [open $::env(PROBE_REPORT) r]
set exceptions {}
while {[gets $report line] >= 0} {
  if {![regexp { exception } $line] || ![regexp {^\S+\s+\S+\s+wire\s} $line]} {
    continue
  }
  if {![regexp {^\S+\s+(\S+)\s+wire\s+(\S+)\s+\S+\s+(\S+)\s.*\(([-0-9.]+) ([-0-9.]+)\)-\(([-0-9.]+) ([-0-9.]+)\)\s*$} \
      $line -> net_name layer length x0 y0 x1 y1]} {
    fail "cannot read report line: $line"
  }
  lappend exceptions [list $net_name $layer $length $x0 $y0 $x1 $y1]
}
close $report
if {![llength $exceptions]} {
  fail "no exception line in $::env(PROBE_REPORT)"
}

set out [open $::env(PROBE_OUT) w]
puts $out "net layer length_um pin_distance_um strap_distance_um guide_layers location"
set counts [dict create]
foreach item $exceptions {
  lassign $item net_name layer length x0 y0 x1 y1
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    fail "net $net_name of the report is not in the database"
  }
  set bx0 [expr {round($x0 * $dbu)}]
  set by0 [expr {round($y0 * $dbu)}]
  set bx1 [expr {round($x1 * $dbu)}]
  set by1 [expr {round($y1 * $dbu)}]
  set pin 1e12
  foreach iterm [$net getITerms] {
    set pin [expr {min($pin, [box_distance $bx0 $by0 $bx1 $by1 [$iterm getBBox]])}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin [expr {min($pin, [box_distance $bx0 $by0 $bx1 $by1 $box])}]
      }
    }
  }
  set strap 1e12
  foreach box $straps {
    set strap [expr {min($strap, [box_distance $bx0 $by0 $bx1 $by1 $box])}]
  }
  set guide_layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} {
      continue
    }
    set name [[$guide getLayer] getName]
    if {$name ni $guide_layers} {
      lappend guide_layers $name
    }
  }
  set pin_um [expr {$pin / double($dbu)}]
  set strap_um [expr {$strap / double($dbu)}]
  puts $out [format "%s %s %.2f %.2f %.2f %s (%s %s)-(%s %s)" $net_name $layer $length $pin_um $strap_um \
    [join [lsort $guide_layers] ,] $x0 $y0 $x1 $y1]
  set length_class [expr {$length <= 5.0 ? "<=5" : ">5"}]
  if {$pin_um <= 1.0} {
    set pin_class "pin<=1"
  } elseif {$pin_um <= 3.0} {
    set pin_class "pin<=3"
  } else {
    set pin_class "pin>3"
  }
  set strap_class [expr {$strap_um <= 1.0 ? "strap<=1" : "strap>1"}]
  set guide_class [expr {[llength $guide_layers] == 0 ? "no-guide" : ($layer in $guide_layers ? "in-guide" : "other-layer-guide")}]
  dict incr counts "$layer $length_class $pin_class"
  dict incr counts "$layer $strap_class"
  dict incr counts "$layer $guide_class"
}
puts $out ""
puts $out "class count"
foreach key [lsort [dict keys $counts]] {
  puts $out "$key [dict get $counts $key]"
}
close $out
puts "trunk_exception_probe: [llength $exceptions] exceptions, [llength $straps] met4 straps, see $::env(PROBE_OUT)"
