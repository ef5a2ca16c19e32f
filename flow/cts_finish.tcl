# Clock tree completion

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/clock_inverters.tcl

# A leaf net keeps to the SDC's fanout limit of 16
set max_leaf_loads 16

set block [ord::get_db_block]

# Drive each clock port's net with a clock buffer at the pin
# The tree's root buffer sits at the middle of its sinks, about a millimetre from the pin, and the port
# alone drove that wire with a slew of 1.35 ns at the slow corner, over the clock limit of 0.40 ns.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
foreach port {clk_core hclk} {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($pin_x, $core_x0 + 10), $core_x1 - 10)}]
  set y [expr {min(max($pin_y, $core_y0 + 10), $core_y1 - 10)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $port] -buffer_name ${port}_port_buffer \
    -location [list $x $y]
  puts [format "cts_finish: %s driven by %s_port_buffer at (%.1f, %.1f)" $port $port $x $y]
}

# Hang each SRAM clock pin on the nearest leaf net of its own clock's tree
# Only leaves with an even count of inverters above them carry the clock upright.
set report [open $::env(REPORTS_DIR)/sram_clock_pins.txt w]
puts $report [format "%-28s %-5s %-36s %9s" macro pin leaf distance]
set pins {}
foreach macro [sram_macros] {
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set property [odb::dbStringProperty_find $macro "clock_net_$pin_name"]
    if {$property == "NULL"} {
      continue
    }
    lappend pins [list $macro $iterm [$property getValue]]
  }
}
if {![llength $pins]} {
  utl::error FLW 851 "cts_finish: no SRAM clock pin was taken off its net before the tree"
}
set count 0
foreach item $pins {
  lassign $item macro iterm net_name
  set macro_name [$macro getName]
  set pin_name [[$iterm getMTerm] getName]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 1e12
  foreach tree_item [tree_nets [$block findNet $net_name]] {
    lassign $tree_item net parity level kind
    if {$kind != "leaf" || $parity != 0 || $level == 0 || [llength [$net getITerms]] > $max_leaf_loads} {
      continue
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    utl::error FLW 850 "cts_finish: no leaf of $net_name's tree for $macro_name/$pin_name"
  }
  $iterm connect $best
  odb::dbProperty_destroy [odb::dbStringProperty_find $macro "clock_net_$pin_name"]
  incr count
  puts $report [format "%-28s %-5s %-36s %9.1f" $macro_name $pin_name [$best getName] [um $best_distance]]
}
close $report
puts "cts_finish: $count SRAM clock pins hung on register tree leaves"

# Swap buffers that drive only buffers, with the buffers that they drive, for inverter pairs
# (clock_inverters.tcl). In a scratch run on this placement, clk_core's latest arrival at the slow corner
# fell from 4.02 to 3.13 ns with placement parasitics.
foreach port {clk_core hclk} {
  puts "cts_finish: [swap_clock_inverters $port] $port tree buffers swapped for clkinv_16"
}

# Read the constraints again with the tree built
# Clocks are then propagated and the port budgets count from the registers' mean clock arrival. The test
# controls stay free (TEST_CONTROLS), so that hold repair also covers the scan shift paths.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Buffer the test controls
# Placement held scan_en and test_mode by case analysis, so its repair left their nets, each with a few
# thousand pins, unbuffered.
source $::env(FLOW_DIR)/place_settings.tcl
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Repair setup and hold with the tree's own latencies
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Give the trunks double width and double spacing on met3 and met4
# A trunk is a net from the clock root down to the last level of buffers that drive other buffers. The
# leaves, which drive only registers, SRAM clock pins and clock gates, keep the default rule.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {met3 met4} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [um [expr {2 * [$layer getWidth]}]]
  lappend spacings $layer_name [um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunks 0
set leaves 0
foreach port {clk_core hclk} {
  foreach tree_item [clock_tree_nets $port] {
    lassign $tree_item net parity level kind
    if {$kind == "trunk"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    } else {
      incr leaves
    }
  }
}
puts "cts_finish: clock_trunk rule ($widths, spacing $spacings) on $trunks trunk nets, $leaves leaf nets on the default rule"

# Report timing after repair
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
