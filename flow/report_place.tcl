# Figures and picture of a placed arrangement

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

# Load the placed design with the committed constraints, as sign-off reads them
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set figures [dict create arrangement $::env(ARRANGEMENT)]

# Utilization: as the plan counts it (synthesized cells and macros over the core), and as placed, taps aside
set synthesized_area 0.0
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $netlist
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] == "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
dict set figures core_width_um [format %.2f [expr {$core_x1 - $core_x0}]]
dict set figures core_height_um [format %.2f [expr {$core_y1 - $core_y0}]]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.0f $cell_area]
dict set figures plan_utilization_pct [format %.2f [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]]
dict set figures placed_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Return the number of cells and of buffers on a path
proc path_levels {path} {
  set levels 0
  set buffers 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output"} {
      incr levels
      if {[regexp {__(buf|clkbuf|inv|clkinv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr buffers
      }
    }
  }
  return [list $levels $buffers]
}

# Return the distance between the start and end instances of a path in microns
proc path_span {path} {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[catch {sta::sta_to_db_pin $pin} odb_pin] || $odb_pin == "NULL"} {
      set odb_pin [[ord::get_db_block] findBTerm [get_full_name $pin]]
    }
    set box [$odb_pin getBBox]
    lappend ends [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $ends x0 y0 x1 y1
  return [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# Setup slack of each clock at the slow corner, with the worst paths and their depth
set summary [open $::env(REPORTS_DIR)/place_worst_paths.txt w]
foreach clock {clk_core hclk} {
  set failing [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -corner slow]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 40 -endpoint_path_count 1 -corner slow]
  dict set figures setup_wns_${clock}_ns [format %.3f [get_property [lindex $worst 0] slack]]
  dict set figures setup_tns_${clock}_ns [format %.3f $total]
  dict set figures setup_failing_${clock} [llength $failing]

  puts $summary "$clock: worst endpoints at slow corner (levels: cells on the path, of which buffers)"
  puts $summary [format "%8s %6s %7s %8s  %s" slack levels buffers span_um "startpoint -> endpoint"]
  foreach path $worst {
    lassign [path_levels $path] levels buffers
    puts $summary [format "%8.3f %6d %7d %8.0f  %s -> %s" [get_property $path slack] $levels $buffers [path_span $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $summary ""
  tee -file $::env(REPORTS_DIR)/place_worst_$clock.txt -quiet [list report_checks -path_group $clock \
    -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3]
}
close $summary

# Transition at the SRAM address pins against the views' 0.04 ns, at each corner
set address_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ addr*"]
set slews [open $::env(REPORTS_DIR)/place_address_slews.txt w]
puts $slews [format "%-36s %8s %8s" pin slow_ns fast_ns]
set worst_slew [dict create slow 0.0 fast 0.0]
set over_limit [dict create slow 0 fast 0]
foreach pin $address_pins {
  set row {}
  foreach corner {slow fast} {
    tee -quiet -variable line [list report_slews -corner $corner -digits 4 [get_full_name $pin]]
    if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $line -> rise fall]} {
      utl::error FLW 852 "report_place: no transition reported for [get_full_name $pin]"
    }
    set slew [expr {max($rise, $fall)}]
    lappend row $slew
    dict set worst_slew $corner [expr {max([dict get $worst_slew $corner], $slew)}]
    if {$slew > 0.04} {
      dict incr over_limit $corner
    }
  }
  puts $slews [format "%-36s %8.4f %8.4f" [get_full_name $pin] {*}$row]
}
close $slews
foreach corner {slow fast} {
  dict set figures address_slew_${corner}_ns [format %.4f [dict get $worst_slew $corner]]
  dict set figures address_pins_over_40ps_${corner} [dict get $over_limit $corner]
}

# Half-perimeter wire length of the signal nets
set wire_length 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 >= $x0} {
    set wire_length [expr {$wire_length + [um [expr {$x1 - $x0 + $y1 - $y0}]]}]
  }
}
dict set figures hpwl_um [format %.0f $wire_length]

# Dump the outlines for the placement picture
set dump [open $::env(REPORTS_DIR)/place_outlines.txt w]
set die [$block getDieArea]
puts $dump "die die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $dump "core core [core_box]"
puts $dump "keepout keepout [keepout_box]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $dump "macro [$inst getName] [inst_box $inst] [$inst getOrient]"
  } elseif {[$master getType] == "CORE"} {
    puts $dump "cell [$inst getName] [inst_box $inst] [$inst getId]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] <= 32} {
    set ids {}
    foreach iterm [$net getITerms] {
      lappend ids [[$iterm getInst] getId]
    }
    puts $dump "net [$net getName] 0 0 0 0 $ids"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $dump "pin [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $dump

# Congestion: global route with the flow's layer settings, stopped after a few rounds of rerouting so that
# the figure comes at a fixed effort
source $::env(FASTROUTE_TCL)
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> \
    resource demand usage overflow_h overflow_v overflow]} {
  utl::error FLW 850 "report_place: no congestion summary in the global route log"
}
if {![regexp {Total wirelength: ([\d.]+) um} $route_log -> routed_length]} {
  utl::error FLW 851 "report_place: no wire length in the global route log"
}
dict set figures global_route_usage_pct $usage
dict set figures global_route_overflow $overflow
dict set figures global_route_wire_length_um [format %.0f $routed_length]

# Write the figures
set out [open $::env(REPORTS_DIR)/figures.json w]
set items {}
dict for {key value} $figures {
  lappend items [format "  \"%s\": %s" $key [expr {[string is double -strict $value] ? $value : "\"$value\""}]]
}
puts $out "\{\n[join $items ",\n"]\n\}"
close $out
dict for {key value} $figures {
  puts [format "report_place: %-32s %s" $key $value]
}
