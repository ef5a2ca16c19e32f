# Clock trunk report of baq_rc

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
source [file join $project_dir flow clock_tree.tcl]

# Trunks run on met3 and met4 at double the layer's default width, with double spacing in their rule
set clock_ports {clk_core hclk}
set trunk_layers {met3 met4}
set upper_layers {met5}
set width_factor 2
set spacing_factor 2

# A segment below met3 is pin access when it is this short and this close to a pin of its net (um)
set stub_length 5.0
set stub_reach 1.0

# A local trunk net has no port and its instance pins within this half perimeter (um). The flow routes it
# without the trunk rule, as pin access (flow/detail_route_settings.tcl), so its wire is listed as local and
# may run on the layers below met3, up to this length in all (um).
set local_span 5.0
set local_length 20.0

proc fail {message} {
  puts "report_clock_trunks: FAIL $message"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  fail "CHECK_ODB is not set or names no file"
}
set odb_file [file normalize $::env(CHECK_ODB)]
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set report_file [file normalize $::env(CHECK_REPORT)]
} else {
  set run [file tail [file dirname $odb_file]]
  set stage [file rootname [file tail $odb_file]]
  set report_file [file join $project_dir build checks clock_trunks "${run}_${stage}.txt"]
}
file mkdir [file dirname $report_file]
puts "report_clock_trunks: $odb_file, report in $report_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Return 0 for a buffer, 1 for an inverter and -1 for any other master
proc buffer_kind {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {$inputs eq "A" && $outputs eq "X"} {
    return 0
  }
  if {$inputs eq "A" && $outputs eq "Y"} {
    return 1
  }
  return -1
}

# Walk a clock from its port through buffers, inverters and clock gates. A trunk net is one that drives
# another buffer or inverter of the tree and no register; the nets that drive only registers, macros and
# gates are leaves, and so is a net that drives a register's clock pin and a buffer as well, a leaf with an
# ECO round's buffer for its far registers, which the flow routes on the default rule
# (flow/detail_route_settings.tcl; drives_register_clock in flow/clock_tree.tcl).
proc clock_nets {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return {}
  }
  set found {}
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set kind leaf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set buffer [buffer_kind [$inst getMaster]]
      if {$buffer >= 0} {
        set output [[$inst findITerm [expr {$buffer ? "Y" : "X"}]] getNet]
        # Dummy loads of the tree builder leave their output open
        if {$output != "NULL"} {
          set kind trunk
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] != "NULL"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output != "NULL"} {
        lappend queue $output
      }
    }
    if {$kind eq "trunk" && [drives_register_clock $net]} {
      set kind leaf
    }
    lappend found [list $net $kind]
  }
  return $found
}

# Return the distance in um from a box to the nearest pin of a net
proc pin_distance {net x0 y0 x1 y1} {
  set best 1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set dx [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y1, $y0 - [$box yMax]))}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set dx [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y1, $y0 - [$box yMax]))}]
        set best [expr {min($best, hypot($dx, $dy))}]
      }
    }
  }
  # hypot gives a real number, and dbu_to_microns takes only whole database units
  return [um [expr {int(round($best))}]]
}

# Return the half perimeter of the box around a net's instance pins, in um
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return 0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [um [expr {$width + $height}]]
}

# Find the trunk nets of every clock
set trunks {}
set leaf_count 0
foreach port $clock_ports {
  set nets [clock_nets $port]
  if {![llength $nets]} {
    fail "no net on clock port $port"
  }
  foreach item $nets {
    lassign $item net kind
    if {$kind eq "trunk"} {
      lappend trunks [list $port $net]
    } else {
      incr leaf_count
    }
  }
}
if {![llength $trunks]} {
  fail "no trunk nets found: the clocks drive no buffers"
}

# Expected width and spacing on each trunk layer
set expected [dict create]
foreach layer_name $trunk_layers {
  set layer [$tech findLayer $layer_name]
  dict set expected $layer_name [list [expr {$width_factor * [$layer getWidth]}] \
    [expr {$spacing_factor * [$layer getSpacing]}]]
}

# List every segment and via of each trunk net
set report [open $report_file w]
puts $report "Clock trunk segments of $odb_file"
puts $report "Trunk segments must lie on [join $trunk_layers { or }] at $width_factor times the layer's default width, in a\
  rule with $spacing_factor times its spacing. Vias between met3 and met4 belong to the trunk;\
  vias below met3, and segments below met3 within $stub_reach um of a pin and at most\
  $stub_length um long, are listed as pin access and not counted as trunk segments."
puts $report ""
puts $report [format "%-8s %-40s %-5s %-6s %8s %9s %-12s %-10s %s" clock net kind layer width_um length_um rule status \
  location]
set counts [dict create trunk 0 pin_access 0 via 0 exception 0 local 0]
set exceptions {}
set unrouted {}
set local_nets {}
foreach item $trunks {
  lassign $item port net
  set net_name [$net getName]
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule == "NULL" ? "default" : [$rule getName]}]
  set local [expr {$rule == "NULL" && ![llength [$net getBTerms]] && [pin_span $net] <= $local_span}]

  # Check the net's rule on each trunk layer
  set rule_faults {}
  foreach layer_name $trunk_layers {
    lassign [dict get $expected $layer_name] width spacing
    set layer_rule [expr {$rule == "NULL" ? "NULL" : [$rule getLayerRule [$tech findLayer $layer_name]]}]
    if {$layer_rule == "NULL"} {
      lappend rule_faults "no $layer_name rule"
    } elseif {[$layer_rule getWidth] != $width || [$layer_rule getSpacing] != $spacing} {
      lappend rule_faults [format "%s rule width %.3f spacing %.3f" $layer_name [um [$layer_rule getWidth]] \
        [um [$layer_rule getSpacing]]]
    }
  }

  set wire [$net getWire]
  if {$wire == "NULL"} {
    lappend unrouted $net_name
    puts $report [format "%-8s %-40s %-5s %-6s %8s %9s %-12s %-10s" $port $net_name - - - - $rule_name unrouted]
    continue
  }

  # List a local trunk net's wire as local, and hold it to the layers below met3 and to its length
  if {$local} {
    lappend local_nets $net_name
    set total 0
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set location [format "(%.2f %.2f)-(%.2f %.2f)" [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] \
          [um [$shape yMax]]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via == "NULL"} {
            set via [$shape getVia]
          }
          set layer_name [[$via getTopLayer] getName]
          set kind via
          set shape_name [$via getName]
          set width -
          set length -
        } else {
          set layer_name [[$shape getTechLayer] getName]
          set kind wire
          set shape_name $layer_name
          set width [expr {min([$shape getDX], [$shape getDY])}]
          set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
          set total [expr {$total + $length}]
          set width [format %.3f [um $width]]
          set length [format %.2f [um $length]]
        }
        set status local
        if {$layer_name in $trunk_layers || $layer_name in $upper_layers} {
          set status exception
          lappend exceptions [format "%s %s %s: local trunk net on %s" $net_name $shape_name $location $layer_name]
          dict incr counts exception
        } else {
          dict incr counts local
        }
        puts $report [format "%-8s %-40s %-5s %-6s %8s %9s %-12s %-10s %s" $port $net_name $kind $shape_name $width \
          $length $rule_name $status $location]
      }
    }
    if {[um $total] > $local_length} {
      lappend exceptions [format "%s local trunk net: %.2f um of wire, over %.1f um" $net_name [um $total] \
        $local_length]
      dict incr counts exception
    }
    continue
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set location [format "(%.2f %.2f)-(%.2f %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom in $trunk_layers && $top in $trunk_layers} {
          set status "trunk via"
        } elseif {$top in $trunk_layers || $top ni $upper_layers} {
          set status "pin access"
        } else {
          set status exception
          lappend exceptions [format "%s %s %s: via to %s" $net_name [$via getName] $location $top]
          dict incr counts exception
        }
        puts $report [format "%-8s %-40s %-5s %-6s %8s %9s %-12s %-10s %s" $port $net_name via [$via getName] - - \
          $rule_name $status $location]
        dict incr counts via
        continue
      }
      set layer_name [[$shape getTechLayer] getName]
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {max($x1 - $x0, $y1 - $y0) - $width}]
      set faults {}
      set status trunk
      if {$layer_name in $trunk_layers} {
        lassign [dict get $expected $layer_name] expected_width
        if {$width != $expected_width} {
          lappend faults [format "width %.3f, not %.3f" [um $width] [um $expected_width]]
        }
        lappend faults {*}$rule_faults
      } elseif {[um $length] <= $stub_length && [pin_distance $net $x0 $y0 $x1 $y1] <= $stub_reach} {
        set status "pin access"
      } else {
        lappend faults "on $layer_name"
      }
      if {[llength $faults]} {
        set status exception
        lappend exceptions [format "%s %s %s: %s" $net_name $layer_name $location [join $faults {; }]]
        dict incr counts exception
      } elseif {$status eq "trunk"} {
        dict incr counts trunk
      } else {
        dict incr counts pin_access
      }
      puts $report [format "%-8s %-40s %-5s %-6s %8.3f %9.2f %-12s %-10s %s" $port $net_name wire $layer_name \
        [um $width] [um $length] $rule_name $status $location]
    }
  }
}
puts $report ""
puts $report [format "%d trunk nets (%d leaf nets not listed): %d trunk segments, %d pin access segments, %d vias, %d\
  exceptions, %d unrouted nets, %d local trunk nets with %d shapes" [llength $trunks] $leaf_count \
  [dict get $counts trunk] [dict get $counts pin_access] [dict get $counts via] [dict get $counts exception] \
  [llength $unrouted] [llength $local_nets] [dict get $counts local]]
foreach exception $exceptions {
  puts $report "exception: $exception"
}
close $report

puts [format "report_clock_trunks: %d trunk nets, %d trunk segments, %d pin access segments and %d vias (not counted as\
  trunk segments), %d exceptions, %d unrouted nets" [llength $trunks] [dict get $counts trunk] \
  [dict get $counts pin_access] [dict get $counts via] [dict get $counts exception] [llength $unrouted]]
puts "report_clock_trunks: [llength $local_nets] local trunk nets without the trunk rule: [join $local_nets {, }]"
foreach exception [lrange $exceptions 0 19] {
  puts "report_clock_trunks: exception $exception"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] trunk nets have no routed wire, first [lindex $unrouted 0]"
}
if {![dict get $counts trunk]} {
  fail "no trunk segment found"
}
if {[llength $exceptions]} {
  fail "[llength $exceptions] trunk segments off met3 and met4 or off double width and spacing, see $report_file"
}
puts "report_clock_trunks: PASS every trunk segment on [join $trunk_layers { or }] at double width and spacing"
exit 0
