# Clock tree completion

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/clock_inverters.tcl
source $::env(FLOW_DIR)/clock_fanout.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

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
# A pin further than this from its nearest leaf buffer, in um, gets a buffer of its own: on the first tree,
# the u_tw clk1 pin under its macro hung on a leaf 1,050 um away, whose registers' clock pins then saw
# 206 ps of transition at tt_025C_1v80, over the limit of 150 ps
set sram_leaf_reach 150
set sram_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set own_buffers 0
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
  odb::dbProperty_destroy [odb::dbStringProperty_find $macro "clock_net_$pin_name"]
  incr count
  if {[um $best_distance] <= $sram_leaf_reach} {
    $iterm connect $best
    puts $report [format "%-28s %-5s %-36s %9.1f" $macro_name $pin_name [$best getName] [um $best_distance]]
    continue
  }
  # A pin far from every leaf gets a buffer of its own beside it, driven from the leaf's parent net, so that
  # the wire to it neither slows the leaf's registers nor reaches the pin with a slow edge
  set parent_net [[[net_driver $best] findITerm A] getNet]
  # The net is named apart from the buffer: in the Verilog netlist a cell and a wire may not share a name
  set name clk_[sram_owner $macro]_$pin_name
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set buffer_net [odb::dbNet_create $block clknet_[sram_owner $macro]_$pin_name]
  $buffer_net setSigType CLOCK
  lassign [outside_pin $iterm 3 3] x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm X] connect $buffer_net
  $iterm connect $buffer_net
  incr own_buffers
  puts $report [format "%-28s %-5s %-36s %9.1f (own buffer, leaf %s)" $macro_name $pin_name $name \
    [um $best_distance] [$best getName]]
}
global_connect
close $report
puts "cts_finish: $count SRAM clock pins hung on register tree leaves, $own_buffers of them on buffers of their own"

# Bound the loads of every tree net, trunks included, to the SDC's fanout limit (clock_fanout.tcl)
# The SRAM clock buffers above add loads to their trunk nets, so this follows them, and it comes before the
# inverter swap, which swaps the driver copies with the rest of their level.
puts "cts_finish: [bound_clock_fanout $max_leaf_loads] tree buffers copied to split over-full nets"

# Swap buffers that drive only buffers, with the buffers that they drive, for inverter pairs
# (clock_inverters.tcl). In a scratch run on this placement, clk_core's latest arrival at the slow corner
# fell from 4.02 to 3.13 ns with placement parasitics.
foreach port {clk_core hclk} {
  puts "cts_finish: [swap_clock_inverters $port] $port tree buffers swapped for clkinv_16"
}

# Move clock sinks off the trunks to the nearest leaf of their own tree (clock_balance.tcl), as
# global_route_settings.tcl does again later, so that the delays below see the sinks where they stay
puts "cts_finish: [balance_clock_sinks clk_core] clk_core sinks moved to leaves"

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

# Bound the transition on every tree net (clock_fanout.tcl)
# The SDC limits the transition on clock pins (set_max_transition -clock_path, 0.40 ns), which this
# OpenSTA's slew check and repair do not apply, so the tree's pins are timed here one by one. On run X's
# tree (commit 835164f) seven trunk nets read 0.42 to 0.61 ns at their load pins at ss_100C_1v60 with
# placement parasitics, and 73 clock pins were over 0.40 ns with sign-off's parasitics of the routed
# layout: six level-7 and level-8 nets of clk_core_regs, each a clkinv_16 driving 5 to 15 tree cells over
# 720 to 1,640 um (wire 0.2 to 0.35 pF), and clknet_3_2__leaf_u_fwd.engine_clk, whose clkinv_16 drove
# twelve clkinv_16 inputs (0.49 pF) within 410 um. A net whose load pins read more than 75% of the limit
# is divided by location among copies of its driver, each placed half way from the driver to the loads it
# takes. On run X's placement this made 32 copies in four passes and left the worst tree load pin at
# 0.356 ns, on the clk_core port buffer's net, which cannot take a copy. Across run X's tree, sign-off's
# parasitics read the tree nets' load pins at 0.98 times the placement estimate on average and at up to
# 1.37 times. The flow stops if a pin stays over the limit.
source $::env(FLOW_DIR)/eco_inputs.tcl
if {[catch {sdc_clock_slew_limit $::env(RESULTS_DIR)/3_place.sdc} clock_slew_limit]} {
  utl::error FLW 961 "cts_finish: $clock_slew_limit"
}
set clock_slew_target [expr {0.75 * $clock_slew_limit}]
puts [format "cts_finish: %d tree buffers copied to bound clock transition to %.3f ns, under the SDC's %.3f ns" \
  [bound_clock_slew $clock_slew_target $clock_slew_limit $max_leaf_loads 6] $clock_slew_target $clock_slew_limit]

# Delay the early branches of each tree (clock_balance.tcl)
# The tree builder balances the gated subtrees against the free branches only coarsely, and its leaves
# spread too: on the previous placement the free registers of clk_core arrived from 2.63 to 3.24 ns at
# ss_100C_1v60 and the registers behind u_fwd's clock gate at up to 3.34 ns, 0.71 ns of skew against the
# limit of 0.6 ns. Branches whose registers all arrive more than the window below the latest get delay
# buffers on their input, which leaves the insertion delay as it was. There, with derated arrivals and a
# window of 0.35 ns, 277 buffers took the skew to 0.41 ns at ss_100C_1v60 and 0.19 ns at ff_n40C_1v95
# (scripts/check_clock_tree.tcl, placement parasitics), with insertion delays of 3.34 and 1.39 ns as before.
set clock_window 0.35
foreach port {clk_core hclk} {
  puts "cts_finish: [balance_clock_arrivals $port $clock_window 3] $port delay buffers added"
}

# Delay the reset input for its removal check in shift mode
# In shift mode test_mode bypasses the reset synchronizer, and rst_n, timed from the registers' mean clock
# arrival with no hold budget (-min 0), reached the registers with the latest clocks too early: removal
# missed by up to 0.96 ns at ss_100C_1v60, 0.36 ns at tt and 0.25 ns at ff on the first routed layout. The
# flow times only the functional mode, so two dlygate4sd3_1 (1.17 ns each at ss, 0.42 ns at ff) follow the
# input buffer, kept from later repair. Recovery keeps more than 20 ns of slack in both modes.
set reset_net [[$block findBTerm rst_n] getNet]
set reset_loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend reset_loads $iterm
  }
}
if {[llength $reset_loads] == 1 && [is_tree_cell [[[lindex $reset_loads 0] getInst] getMaster]]} {
  set input_buffer [[lindex $reset_loads 0] getInst]
  set reset_net [tree_cell_output $input_buffer]
}
# insert_buffer appends a number to the name and returns the instance. Each cell is inserted after the
# driver, so the second goes ahead of the first; they are kept from repair only once both are in.
set delay_cells {}
foreach index {0 1} {
  set location [lmap value [[[lindex $reset_loads 0] getInst] getLocation] {um $value}]
  lappend delay_cells [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
    -net [get_nets [$reset_net getName]] -buffer_name rst_n_removal_delay_$index -location $location]
}
foreach delay_cell $delay_cells {
  set_dont_touch $delay_cell
  puts "cts_finish: [get_full_name $delay_cell] kept from repair"
}
puts "cts_finish: two delay cells after rst_n's input buffer on [$reset_net getName]"

# Buffer the test controls
# Placement held scan_en and test_mode by case analysis, so its repair left their nets, each with a few
# thousand pins, unbuffered. (A slew margin of 50% and a capacitance margin of 20% here, meant to leave room
# for the antenna diodes, made repair_design stop with a segmentation fault after ten minutes, at placement
# and here alike; antenna_repair.tcl repairs what the diodes break instead.)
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

check_clock_fanout $max_leaf_loads

# Report timing after repair
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
