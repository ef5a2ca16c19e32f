# Repair round on the routed database, a flow stage between detailed routing and finishing
#
# The repair after global routing judges slew and capacitance with global-route estimates, before the
# antenna diodes are placed: on the first routed layout sign-off found 600 pins over the slew limit at
# ss_100C_1v60, 406 of them diodes. The input is kept as 5_route_before_eco.odb; the result is written
# as 5_route.odb again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_route.odb 5_route.sdc
write_db $::env(RESULTS_DIR)/5_route_before_eco.odb
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Each corner's extracted parasitics, written in a session of their own by flow/eco_extract.tcl
proc read_extracted {} {
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/5_route_eco_$corner.spef
    if {![file isfile $spef]} {
      utl::error FLW 880 "eco: no parasitics $spef; run flow/eco_extract.tcl first"
    }
    read_spef -corner $corner $spef
  }
}
read_extracted

proc report_state {stage} {
  puts "eco: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}
report_state "before the repair, extracted"

# SRAM data outputs over their capacitance limit with the extracted parasitics
report_check_types -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_capacitance.txt
set over_capacitance [dict create]
set report [open $::env(REPORTS_DIR)/5_4_eco_capacitance.txt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*(\S+/dout[01]\[\d+\])\s} $line -> pin]} {
    dict set over_capacitance $pin 1
  }
}
close $report
puts "eco: [dict size $over_capacitance] SRAM data outputs over their capacitance limit"

# Record every cell's master and place, and every net's pins, to find what the repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Buffer each SRAM output whose net carries antenna diodes or reaches far from the pin
# The kit's SRAM views give their outputs no diffusion area, so a net that an SRAM output drives gets no
# credit for its driver in the antenna rule, and the antenna repair loaded 71 read-register nets of the new
# layout with 20 to 40 diodes each: 0.14 pF and 41 loads on u_lb1_o dout1[16] (limits 27.56 fF and 4). A
# buffer is placed at the pin and takes the register and the diodes: the stub from pin to buffer is short,
# and the net behind the buffer has the buffer's diffusion. The stub stays kept from repair.
# An output without diodes gets the same buffer when its register sits far from the pin, or when its
# extracted net is over the pin's capacitance limit: on the release layout sign-off found eleven outputs
# without diodes at up to 125 fF against 27.56 fF (u_lb1_o dout1[12]), each with its register near the pin
# and a routed net that detours. At about 0.17 fF a micron on met2 and met3, 27.56 fF is some 150 um of
# wire; an output with a load more than 80 um from the pin (Manhattan distance) is buffered.
set dout_reach 80.0
proc load_reach {iterm loads} {
  lassign [iterm_center $iterm] pin_x pin_y
  set reach 0.0
  foreach load $loads {
    lassign [iterm_center $load] x y
    set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  return $reach
}
collect_occupied
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffered 0
set moved_diodes 0
set far_outputs 0
foreach macro [sram_macros] {
  set owner [sram_owner $macro]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL"} {
      continue
    }
    set diodes {}
    set loads {}
    set has_buffer 0
    foreach load [$net getITerms] {
      if {$load == $iterm} {
        continue
      }
      if {[string match *__diode_* [[[$load getInst] getMaster] getName]]} {
        lappend diodes [$load getInst]
      } else {
        lappend loads $load
      }
      if {[string match dout_buffer_* [[$load getInst] getName]]} {
        set has_buffer 1
      }
    }
    # An output buffered in an earlier round keeps the diodes that the antenna repair put on its stub
    if {$has_buffer} {
      continue
    }
    set reach [load_reach $iterm $loads]
    set over [dict exists $over_capacitance "[$macro getName]/[[$iterm getMTerm] getName]"]
    if {![llength $diodes] && $reach <= $dout_reach && !$over} {
      continue
    }
    if {![llength $diodes]} {
      incr far_outputs
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set name "dout_buffer_${owner}_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    place_at_free_site $buffer {*}[outside_pin $iterm 4 3] 30
    set load_net [odb::dbNet_create $block "${name}_out"]
    foreach load $loads {
      $load disconnect
      $load connect $load_net
    }
    # The diodes move behind the buffer: destroyed here, they left the antenna repair later in this session
    # with a stale instance, and it stopped with a segmentation fault (RepairAntennas::setDiodeLoc)
    foreach diode $diodes {
      set diode_pin [$diode findITerm DIODE]
      $diode_pin disconnect
      $diode_pin connect $load_net
      incr moved_diodes
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    $net setDoNotTouch $kept
    incr buffered
  }
}
puts "eco: $buffered SRAM outputs buffered at their pins ($far_outputs of them without diodes),\
  $moved_diodes antenna diodes moved behind the buffers"

# Split each long net over the slew limit halfway along its detailed route
# On the release layout, 59 of the 65 nets over the slew limit at ss (0.75 to 1.15 ns) were nets of 450 to
# 1,170 um whose routes go round the SRAMs: net30552 runs 340 um on met1 and 1,100 um on met2 through the
# channel between two SRAM columns, for a driver and load 3 um apart in x. repair_design plans its buffers
# on the Steiner tree, which crosses the macros, and finds nothing to do there. A buffer is placed at the
# point halfway along the route from the driver to the farthest load, and takes the loads whose route
# passes that point. The old net is replaced by two new nets, which get placement estimates below.
# Nets kept from repair (address and data drivers at the SRAM pins) are only routed again, and so are clock
# nets but in the rounds named below. A clock net split this way in a trial on the Release 1.0 layout
# (clknet_5_27_0_clk_core_regs, 2,215 um of route to the delay cells of three read-register leaves) took its
# slew fault away, but the buffer made those leaves 0.31 ns later at ff: hold -0.011 ns and setup -0.046 ns
# at the read registers.
source $::env(FLOW_DIR)/route_paths.tcl
# Move a pin to another net; a dont-touch instance's mark is lifted for the move only
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}
# The round repairs slew to 5% under the SDC's limit for the whole design, and the SDC's own limit is put
# back before the SDC is written: on run S sign-off read four pins of two nets at 0.7505 and 0.7510 ns
# against 0.75 ns, which the flow's extraction had read just under the limit.
set slew_margin 0.05
set sdc_file $::env(RESULTS_DIR)/5_route.sdc
source $::env(FLOW_DIR)/eco_inputs.tcl
if {[catch {sdc_design_slew_limit $sdc_file} design_slew_limit]} {
  utl::error FLW 837 "eco: $design_slew_limit"
}
set_max_transition [expr {$design_slew_limit * (1 - $slew_margin)}] [current_design]
puts "eco: slew repaired to [expr {$design_slew_limit * (1 - $slew_margin)}] ns, under the SDC's $design_slew_limit ns"
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_4_eco_slew.txt
set over_slew [dict create]
set report [open $::env(REPORTS_DIR)/5_4_eco_slew.txt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
    continue
  }
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm == "NULL"} {
    set iterm [$block findITerm $pin]
  }
  if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
    dict set over_slew [[$iterm getNet] getName] 1
  } elseif {[set bterm [$block findBTerm $pin]] != "NULL" && [$bterm getNet] != "NULL"} {
    dict set over_slew [[$bterm getNet] getName] 1
  }
}
close $report
set split_reach 200.0
# A net over the limit is split when its route to the farthest load is at least split_route_reach long. On
# run S the net _14854_ from an a211oi_4 ran 168 um to one buf_2 and read 0.788 ns at ss in sign-off and in
# the flow's extraction; repair_design, which plans on the Steiner estimate, left it.
set split_route_reach 100.0
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
# Clock trunk nets over the slew limit are split too in the rounds that ECO_CLOCK_SPLIT_ROUNDS names, with a
# clkbuf_16, and both new nets keep the trunk rule. In a fifth round on the layout of run A of Release 1.2
# the trunk net clknet_5_15_0_clk_core_regs (1,990 um of route, four loads at 0.86 to 0.91 ns at ss) was
# split so: sign-off then found no slew fault at any corner, setup +0.047 ns and hold +0.091 ns, and the clock
# tree check a clk_core skew of 0.591 ns at ss (runs/route/eco_clock_split_trial.rst). In rounds 1 to 4
# clock nets are only routed again, as before.
foreach variable {ECO_ROUND ECO_CLOCK_SPLIT_ROUNDS ECO_CLOCK_DETOUR_ROUNDS} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 889 "eco: $variable is not set (flow/flow.mk sets it)"
  }
}
set split_clocks [expr {$::env(ECO_ROUND) in $::env(ECO_CLOCK_SPLIT_ROUNDS)}]
set clock_split_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
puts "eco: round $::env(ECO_ROUND), clock trunk nets [expr {$split_clocks ? {split} : {only routed again}}]"
set reroute_nets [dict create]
set split 0
set moved_to_ports 0
set skipped [dict create short 0 port 0 sram 0]
foreach name [dict keys $over_slew] {
  set net [$block findNet $name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # An output port's buffer that placement left far from its port (output234 drove out_tag[1] over 1,030 um
  # of met1 on the release layout) is moved to the free site nearest the port; its input net is then the
  # long one, which a later round splits. The port nets are kept from repair; the move leaves them whole.
  set bterms [$net getBTerms]
  if {[llength $bterms] == 1 && ![llength $loads] && $driver != "" \
      && [string match sky130_fd_sc_hd__*buf_* [[[$driver getInst] getMaster] getName]]} {
    set box [[lindex $bterms 0] getBBox]
    set port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inst [$driver getInst]
    lassign [inst_box $inst] x0 y0 x1 y1
    if {abs(($x0 + $x1) / 2 - $port_x) + abs(($y0 + $y1) / 2 - $port_y) > $split_reach} {
      set width [um [[$inst getMaster] getWidth]]
      set site [nearest_free_site $port_x $port_y $width 100]
      if {$site != ""} {
        lassign $site site_x site_y orient
        $inst setOrient $orient
        $inst setLocation [dbu $site_x] [dbu $site_y]
        dict lappend ::occupied [format %.3f $site_y] [list $site_x [expr {$site_x + $width}]]
        puts "eco: [$inst getName] moved next to its port [[lindex $bterms 0] getName] at ($site_x, $site_y)"
        incr moved_to_ports
        # The buffer's input net is now the long one, and its extracted parasitics describe the old short
        # route: it is replaced by a new net, which gets a placement estimate, so that this round's
        # repair_design buffers it (in a trial, moving the buffer alone left 1.75 ns on that net)
        foreach input [$inst getITerms] {
          set input_net [$input getNet]
          if {![$input isInputSignal] || $input_net == "NULL" || [$input_net isDoNotTouch] \
              || [llength [$input_net getBTerms]]} {
            continue
          }
          set moved_net [odb::dbNet_create $block "[$inst getName]_input"]
          foreach pin [$input_net getITerms] {
            move_iterm $pin $moved_net
          }
          odb::dbNet_destroy $input_net
        }
        continue
      }
    }
  }
  if {[$net isDoNotTouch]} {
    dict set reroute_nets $name 1
    continue
  }
  # The clock tree's cells and nets are named clk* by the tree builder and flow/clock_balance.tcl
  set clock_rule NULL
  if {[$net getSigType] eq "CLOCK" || ($driver != "" && [string match clk* [[$driver getInst] getName]])} {
    if {!$split_clocks || [$net getNonDefaultRule] == "NULL"} {
      dict set reroute_nets $name 1
      continue
    }
    set clock_rule [$net getNonDefaultRule]
  }
  if {$driver == "" || [llength $bterms]} {
    dict incr skipped port
    continue
  }
  if {[[[$driver getInst] getMaster] isBlock]} {
    dict incr skipped sram
    continue
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set graph [route_join_pins [route_graph [route_segments $net]] $pin_boxes]
  if {![dict size $graph]} {
    dict incr skipped short
    continue
  }
  lassign [iterm_center $driver] x y
  set source [route_nearest $graph [dbu $x] [dbu $y]]
  lassign [route_distances $graph $source] distance previous
  set far {}
  set far_distance 0
  set load_points [dict create]
  # A load is taken at the nearest point that the route from the driver reaches: the detailed router's pin
  # access can join a stub to the tree through the pin's own shape, which the wire does not hold (on
  # lb1_o_rdata[0] the two loads 850 um from the driver sat on such a stub, and the net read as short)
  foreach load $loads {
    lassign [iterm_center $load] x y
    set point [route_nearest $distance [dbu $x] [dbu $y]]
    dict set load_points $load $point
    if {[dict exists $distance $point] && [dict get $distance $point] > $far_distance} {
      set far $point
      set far_distance [dict get $distance $point]
    }
  }
  if {[um $far_distance] < $split_route_reach} {
    puts "eco: $name not split: [um $far_distance] um of route to its farthest load"
    dict incr skipped short
    continue
  }
  lassign [route_midpoint $distance $previous $far] mid_x mid_y before after
  set behind {}
  set ahead {}
  foreach load $loads {
    if {[route_passes $previous [dict get $load_points $load] $before $after]} {
      lappend behind $load
    } else {
      lappend ahead $load
    }
  }
  set index 0
  set prefix [expr {$clock_rule != "NULL" ? "clkbuf_eco_split_" : "slew_split_"}]
  while {[$block findInst $prefix$index] != "NULL"} {
    incr index
  }
  set buffer_name $prefix$index
  set master [expr {$clock_rule != "NULL" ? $clock_split_master : $split_master}]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  if {[set site [nearest_free_site [um $mid_x] [um $mid_y] [um [$master getWidth]] 100]] == ""} {
    set site [nearest_free_site [um $mid_x] [um $mid_y] [um [$master getWidth]] 300]
  }
  if {$site == ""} {
    utl::error FLW 887 "eco: no free site for $buffer_name within 300 um of ([um $mid_x], [um $mid_y])"
  }
  lassign $site site_x site_y orient
  $buffer setOrient $orient
  $buffer setLocation [dbu $site_x] [dbu $site_y]
  $buffer setPlacementStatus PLACED
  dict lappend ::occupied [format %.3f $site_y] [list $site_x [expr {$site_x + [um [$master getWidth]]}]]
  set input_net [odb::dbNet_create $block ${buffer_name}_in]
  set output_net [odb::dbNet_create $block ${buffer_name}_out]
  move_iterm $driver $input_net
  foreach load $ahead {
    move_iterm $load $input_net
  }
  foreach load $behind {
    move_iterm $load $output_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  odb::dbNet_destroy $net
  if {$clock_rule != "NULL"} {
    foreach new_net [list $input_net $output_net] {
      $new_net setSigType CLOCK
      $new_net setNonDefaultRule $clock_rule
    }
  }
  puts "eco: $name ([um $far_distance] um of route) split by $buffer_name at ($site_x, $site_y),\
    [llength $behind] of [llength $loads] loads behind it"
  incr split
}
puts "eco: [dict size $over_slew] nets over the slew limit: $split split along their routes,\
  $moved_to_ports port buffers moved to their ports,\
  [dict size $reroute_nets] kept or clock nets routed again, skipped: $skipped"

# Give the registers far from the buffer of a slow clock leaf a clock buffer of their own beside it
# Sign-off holds every register clock pin to 150 ps of transition at tt_025C_1v80, a corner that the flow
# does not time. On run S the leaf clknet_leaf_3_u_inv.engine_clk held fourteen registers within 75 um of
# its clkbuf_16 and u_inv.sat 440 um away: 0.114 pF of its 0.146 pF were wire, and all fifteen pins read
# 0.242 ns at ss and 151.94 ps at tt, where the pins of every other leaf read at most 0.197 ns at ss and
# 127.8 ps at tt. No other leaf of that clock gate lay within 560 um of u_inv.sat. A leaf with a register
# clock pin over 0.20 ns at the slow corner gets a clkbuf_16 at the free site nearest its buffer, and the
# registers more than 100 um from the leaf buffer move to the new buffer's output: the leaf buffer then
# drives the near registers alone, and the long wire hangs on a buffer of its own. The far registers are
# clocked one buffer later; the setup and hold repair below time them so.
source $::env(FLOW_DIR)/clock_tree.tcl
set clock_pin_slew 0.20
set sink_reach 100.0
set leaf_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] \
    && [$master findMTerm GCLK] == "NULL" && ![is_tree_cell $master]}]
}
proc worst_clock_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![register_clock_pin $iterm]} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      utl::error FLW 833 "eco: no transition for [[$iterm getInst] getName]/CLK"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
set far_leaves 0
set far_registers 0
foreach port {clk_core hclk} {
  set roots [list [[$block findBTerm $port] getNet]]
  while {[llength $roots]} {
    set root [lindex $roots 0]
    set roots [lrange $roots 1 end]
    lappend roots {*}[gated_clock_nets $root]
    foreach item [tree_nets $root] {
      lassign $item net parity level kind
      if {$kind ne "leaf" || $level == 0} {
        continue
      }
      set slew [worst_clock_pin_slew $net]
      if {$slew <= $clock_pin_slew} {
        continue
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      lassign [iterm_center $driver] driver_x driver_y
      set far {}
      foreach iterm [$net getITerms] {
        if {![register_clock_pin $iterm]} {
          continue
        }
        lassign [iterm_center $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $sink_reach} {
          lappend far $iterm
        }
      }
      if {![llength $far]} {
        puts [format "eco: %s reads %.3f ns at a register clock pin, with no register over %.0f um from its buffer" \
          [$net getName] $slew $sink_reach]
        continue
      }
      set index 0
      while {[$block findInst clkbuf_eco_leaf_$index] != "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $leaf_buffer_master clkbuf_eco_leaf_$index]
      place_at_free_site $buffer $driver_x $driver_y 50
      set output_net [odb::dbNet_create $block clknet_eco_leaf_$index]
      $output_net setSigType CLOCK
      foreach iterm $far {
        move_iterm $iterm $output_net
      }
      # The leaf net is replaced by a new net, so that it gets a placement estimate below: its extracted
      # parasitics still hold the long wire
      set leaf_net [odb::dbNet_create $block "[$net getName]_eco"]
      $leaf_net setSigType CLOCK
      set leaf_name [$net getName]
      foreach iterm [$net getITerms] {
        move_iterm $iterm $leaf_net
      }
      odb::dbNet_destroy $net
      [$buffer findITerm A] connect $leaf_net
      [$buffer findITerm X] connect $output_net
      incr far_leaves
      incr far_registers [llength $far]
      puts [format "eco: %s (%.3f ns at the slow corner): %d registers over %.0f um from its buffer moved behind %s,\
        first %s" $leaf_name $slew [llength $far] $sink_reach [$buffer getName] [[[lindex $far 0] getInst] getName]]
    }
  }
}
puts "eco: $far_leaves clock leaves with a buffer added for $far_registers far registers"

# Give the loads of a clock tree net that its route takes round an SRAM row a copy of their driver at the
# row's nearest channel (flow/clock_detours.tcl), in the rounds that ECO_CLOCK_DETOUR_ROUNDS names. The
# specification limits the transition on clock nets to 0.40 ns (the SDC's set_max_transition -clock_path);
# a net whose load pins read over 90% of it with the extracted parasitics is examined. Only the last round
# does this, so that the rounds before it stay as run Z ran them, and its own repair and the route
# clean-up follow it.
if {$::env(ECO_ROUND) in $::env(ECO_CLOCK_DETOUR_ROUNDS)} {
  source $::env(FLOW_DIR)/clock_detours.tcl
  if {[catch {sdc_clock_slew_limit $sdc_file} clock_slew_limit]} {
    utl::error FLW 973 "eco: $clock_slew_limit"
  }
  set detour_target [expr {0.9 * $clock_slew_limit}]
  puts [format "eco: %d driver copies for clock loads behind SRAM rows, for nets over %.3f ns (the SDC's clock\
    limit %.3f ns)" [repair_clock_detours $detour_target] $detour_target $clock_slew_limit]
}
# Every net gets a placement estimate, and the extracted parasitics then replace it on every net that the
# SPEF holds; a net that the repair makes or changes is estimated again from placement. With the SPEF
# alone, the nets that the repair made had no parasitics at all (EST-0027, wire-load models): on
# bands_final the first round sized buffers for bare pins, and the second round's extraction found slews
# up to 5.1 ns on them at ss. The estimate follows the output buffers above, since edits made while the
# estimate is in force leave it stale, and repair_design then stops (EST-0104). The stubs from an SRAM
# output to its new buffer keep the extracted wire of the whole former net until they are routed again.
estimate_parasitics -placement
read_extracted
report_state "after the SRAM output buffers, extracted and estimated"

# Repair with the extracted parasitics; nets that the repair changes are estimated from placement
# Delay cells serve only hold repair and the clock tree's balance: with them free, the first round on
# bands_final used dlymetal6s2s_1 as fanout buffers on u_ingress.discarding, which then set the worst
# setup path at ss (-1.10 ns, 78 endpoints)
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__clkdly*}]
if {![llength $delay_cells]} {
  utl::error FLW 886 "eco: no delay cells found in the libraries"
}
set_dont_use $delay_cells
repair_design_helper
# No buffer removal: in the second round on the layout of commit f079c11, removing a buffer merged two nets
# whose global routes did not meet at the pin, and the incremental global route stopped (GRT-0703). The
# first round there removed no buffer.
# On a net whose detailed route the resizer cannot follow to every load, repair_timing stops with RSZ-0074
# ("failed to build tree from global routes"): in the fourth round of the release run at commit 9924d2a it
# did so on the net of a fanout buffer that the third round had added (a route to 2 pins, 16 expected).
# The repair then runs again without the moves that build such trees (buffering and gate cloning), so that
# sizing and pin swaps still repair the round's setup paths.
# The repair keeps 0.05 ns of setup margin in the flow's extraction: sign-off times the same layout some
# picoseconds lower. On the layout of run L at commit 80d9f2e the flow's report after the last round gave
# +0.006 ns at ss on u_fwd.forward.sum_im[15], and sign-off -0.0007 ns on the same endpoint.
set setup_args {-setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal}
if {[catch {repair_timing {*}$setup_args} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message $::errorInfo
  }
  puts "eco: repair_timing stopped with $message; repairing again without buffering and gate cloning"
  repair_timing {*}$setup_args -skip_buffering -skip_gate_cloning
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_state "after the repair, new and changed nets estimated from placement"

# Legalize only new and resized cells: the others are locked in place meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell beside a locked tie cell can miss the tie cell's padding (DPL-0011, then DPL-0033 in the first
# trial on the first routed layout); the cells are then released and legalized again, which moves only the
# cells next to the new ones, and the nets of every moved cell are routed again below
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  puts "eco: legalization with locked cells failed ($message); legalizing again with every cell free"
  detailed_placement
}
# The check runs without the tie cells' padding: tie cells at the SRAM mask pins sit beside the fixed
# address drivers since placement, closer than the padding (DPL-0011 on ten of them in the first trial), and
# the routed layout was clean by drc there
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Remove the wires of every net whose pins changed or that touches a new, resized or moved cell
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net] \
    || [dict exists $reroute_nets $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed_cells] cells new, resized or moved; wires of $rerouted nets removed"
global_route -end_incremental -allow_congestion

# Route the changed nets with the detailed-route settings (trunk rule, supply pins of kept cells). The
# antenna repair follows in sessions of its own (flow/route_antennas.tcl, after flow/eco_trunks.tcl), and
# so do the fill and the supply connections (flow/eco_fill.tcl): the antenna repair does not run on a
# database with fillers (DPL-0036).
source $::env(FLOW_DIR)/detail_route_settings.tcl

# The trunk wires that the round left in place are held as fixed wires while it routes (trunk_wires.tcl):
# in round 1 of the release run at commit e6478ff the round's routes changed the wires of 69 trunk nets
# whose pins did not move, and their exceptions in the trunk report rose from 209 to 932.
# While held they carry width patches, since the router reads a path of a wire at its layer's width. The
# router runs once in this session: in round 1 of run J's continuation at commit 43f46f2, the antenna loop
# that this session ran then wrote the held wires and their patches again between router calls, and after
# the third call a patched held trunk net had no wire.
source $::env(FLOW_DIR)/trunk_wires.tcl
set held_trunks {}
foreach net [trunk_nets] {
  if {[$net getWire] != "NULL"} {
    lappend held_trunks $net
  }
}
set_wire_type $held_trunks FIXED
puts "eco: [llength $held_trunks] trunk wires held, [expr {[llength [trunk_nets]] - [llength $held_trunks]}] trunk\
  nets to route, [add_width_patches $held_trunks] width patches added"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
puts "eco: [remove_width_patches $held_trunks] width patches removed,\
  [set_wire_type $held_trunks ROUTED] held trunk wires released"
if {![design_is_routed -verbose]} {
  utl::error FLW 898 "eco: the design has unrouted nets after the round's route"
}

# No timing report follows here: after the detailed route the global routes of the changed nets are stale
# (EST-0026 on hundreds of pins in the trial on bands_s3, with a slew of 5.7 ns estimated for a pin that
# routes 10 um), and extraction in this session would reorder the wires. The flow's final report and
# sign-off extract the result afresh.

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set_max_transition $design_slew_limit [current_design]
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {[catch {sdc_design_slew_limit $sdc_file} written_limit] || $written_limit != $design_slew_limit} {
  utl::error FLW 838 "eco: $sdc_file was written without the SDC's slew limit of $design_slew_limit ns"
}
