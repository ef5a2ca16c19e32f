# Clock sink balancing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# Return the distance in database units from a point to the nearest pin or driver of a net, other than
# the pin skip
proc net_distance {net x y {skip NULL}} {
  set best 1e12
  foreach iterm [$net getITerms] {
    if {$iterm == $skip} {
      continue
    }
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}

# A leaf net keeps to the SDC's fanout limit of 16: a driver and at most 15 loads before a sink joins
set ::max_leaf_loads 16

# Return the upright leaf nets below a root net with room for one more load, without its gated subtrees
proc upright_leaves {root} {
  set leaves {}
  foreach item [tree_nets $root] {
    lassign $item net parity level kind
    if {$kind == "leaf" && $parity == 0 && $level > 0 && [llength [$net getITerms]] <= $::max_leaf_loads} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Move each register and SRAM clock pin that sits on a trunk net, or an SRAM clock pin with a nearer leaf,
# to the nearest upright leaf of the same root. A sink on a trunk is clocked one or more buffer levels early,
# and an SRAM pin far from its leaf late.
proc balance_clock_sinks {port} {
  set block [ord::get_db_block]
  set roots [list [[$block findBTerm $port] getNet]]
  set moved 0
  while {[llength $roots]} {
    set root [lindex $roots 0]
    set roots [lrange $roots 1 end]
    lappend roots {*}[gated_clock_nets $root]
    set leaves [upright_leaves $root]
    if {![llength $leaves]} {
      continue
    }
    foreach item [tree_nets $root] {
      lassign $item net parity level kind
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set is_sram [$master isBlock]
        set is_register [expr {[$master findMTerm CLK] != "NULL" && [$master findMTerm GCLK] == "NULL" && ![is_tree_cell $master]}]
        if {!($is_sram || ($is_register && $kind == "trunk"))} {
          continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # An SRAM pin on an upright leaf stays unless another leaf lies nearer by more than 5 um. Its own
        # leaf, full once the pin joined it, is no candidate, and a second pass (global_route_settings.tcl
        # after cts_finish.tcl) moved three pins by 27 to 52 um after the delays below had been set.
        set best NULL
        set best_distance 1e12
        if {$kind == "leaf" && $parity == 0 && $level > 0} {
          if {[llength [$net getITerms]] == 2} {
            # Alone on the output of a buffer of its own (cts_finish.tcl)
            continue
          }
          set best $net
          set best_distance [expr {[net_distance $net $x $y $iterm] - [dbu 5]}]
        }
        foreach leaf $leaves {
          # A leaf filled by earlier moves of this pass takes no more
          if {$leaf != $net && [llength [$leaf getITerms]] > $::max_leaf_loads} {
            continue
          }
          set distance [net_distance $leaf $x $y]
          if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
        if {$best != $net} {
          $iterm disconnect
          $iterm connect $best
          incr moved
          puts [format "clock_balance: %s/%s to %s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
        }
      }
    }
  }
  return $moved
}

# Delay buffers for early branches, slowest first, with their delay in ns ahead of one clkbuf_16 input at
# ss_100C_1v60, measured on the previous placement with placement parasitics (0.06 to 0.35 ns at
# ff_n40C_1v95). The tree builder uses clkbuf_16 alone, so clkbuf_1 marks a delay buffer too (is_delay_cell).
set ::clock_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.41
  sky130_fd_sc_hd__clkbuf_1 0.22
}

# Delay buffers ahead of a clkinv_16, with their delay in ns ahead of its input at ss_100C_1v60 from the
# kit's Liberty tables (input transition 0.25 ns, 0.045 pF with a short wire; 0.23 ns of output transition).
# A clkinv_16 has five times the input capacitance of a clkbuf_16 (0.038 pF against 0.0075 pF), and a
# clock delay buffer's slow edge ahead of one took its branch up to 0.9 ns past the estimate in a scratch
# run. clock_fanout.tcl's transition bound gives early branches below inverters: on run X's placement,
# with copies beside their driver (commit a5ced2a), the registers below the copies of
# clkbuf_3_2__f_u_fwd.engine_clk came 0.3 ns earlier than before.
# clkbuf_4 is used nowhere else in the tree, so it marks a delay buffer too (is_delay_cell).
set ::clock_inverter_delay_cells {
  sky130_fd_sc_hd__clkbuf_4 0.44
}

# Return the delay buffers that may go ahead of a tree cell of this master, as {cell delay ...}: those of
# ::clock_delay_cells ahead of a clkbuf_16, whose small input they were measured into, those of
# ::clock_inverter_delay_cells ahead of a clkinv_16, and none ahead of any other cell
proc delay_cells_for {master} {
  if {[regexp {__clkbuf_16$} [$master getName]]} {
    return $::clock_delay_cells
  }
  if {[regexp {__clkinv_16$} [$master getName]]} {
    return $::clock_inverter_delay_cells
  }
  return {}
}

# Return the tree cells below a net, top down, through buffers, inverters and clock gates, and fill the
# array named by sinks_var with the register and macro clock pins below each of them, by instance name
proc tree_cells_below {net sinks_var} {
  upvar $sinks_var sinks
  set order {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gclk [$inst findITerm GCLK]
    if {[is_tree_cell $master]} {
      set output [tree_cell_output $inst]
      if {$output == "NULL"} {
        # A dummy load of the tree builder
        continue
      }
      set under [tree_cells_below $output sinks]
      set sinks([$inst getName]) $::sinks_of_net
      lappend order $inst {*}$under
      lappend below {*}$::sinks_of_net
    } elseif {$gclk != "NULL" && [$gclk getNet] != "NULL"} {
      lappend order {*}[tree_cells_below [$gclk getNet] sinks]
      lappend below {*}$::sinks_of_net
    } else {
      lappend below "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set ::sinks_of_net $below
  return $order
}

# Return the latest clock arrival of a pin, by the constraints read
proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    utl::error FLW 875 "clock_balance: clock pin $name has no arrival"
  }
  return $arrival
}

# Put delay buffers ahead of the branches of a clock's tree whose registers are clocked early, so that
# every register and macro clock pin arrives within a window below the latest one. The tree cells are taken
# top down: one whose pins below all arrive early gets a delay buffer on its input, the slowest that takes
# its earliest pin at most half the window into it and its latest not past the latest of the tree. The
# delays are estimated from ::clock_delay_cells; each round times the tree again, and later rounds add
# to branches still early. Needs propagated clocks and parasitics. Returns the count of buffers added.
proc balance_clock_arrivals {port window rounds} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set added 0
  set latest ""
  for {set round 1} {$round <= $rounds} {incr round} {
    array unset sinks
    set cells [tree_cells_below $root sinks]
    set arrivals [dict create]
    foreach pin $::sinks_of_net {
      dict set arrivals $pin [pin_arrival $pin]
    }
    if {![dict size $arrivals]} {
      utl::error FLW 876 "clock_balance: $port reaches no register or macro clock pin"
    }
    set values [dict values $arrivals]
    if {$latest eq ""} {
      set latest [tcl::mathfunc::max {*}$values]
      # Name the latest pins, which set the window
      foreach {pin arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 9] {
        puts [format "clock_balance: %s latest %.3f ns at %s" $port $arrival $pin]
      }
    }
    set low [expr {$latest - $window}]
    puts [format "clock_balance: %s round %d, arrivals %.3f to %.3f ns, window %.3f to %.3f ns" $port $round \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $low $latest]
    set round_buffers {}
    foreach inst $cells {
      set name [$inst getName]
      set choices [delay_cells_for [$inst getMaster]]
      if {![info exists sinks($name)] || ![llength $sinks($name)] || ![llength $choices]} {
        continue
      }
      set below [lmap pin $sinks($name) {dict get $arrivals $pin}]
      set wanted [expr {$low - [tcl::mathfunc::min {*}$below]}]
      set room [expr {$latest - [tcl::mathfunc::max {*}$below]}]
      if {$wanted <= 0.03} {
        continue
      }
      # The slowest buffer that neither takes the latest pin below past the latest of the tree nor the
      # earliest more than half the window into it; ahead of an inverter, whose one buffer is slow, the
      # earliest may go up to the whole window into it
      if {$choices eq $::clock_inverter_delay_cells} {
        set limit [expr {min($room, $wanted + $window)}]
      } else {
        set limit [expr {min($room, $wanted + $window / 2)}]
      }
      set best ""
      foreach {cell delay} $choices {
        if {$delay <= $limit} {
          set best $cell
          set best_delay $delay
          break
        }
      }
      if {$best eq ""} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      set location [lmap value [$inst getLocation] {um $value}]
      set buffer [insert_buffer -buffer_cell $best -net [get_nets [$input_net getName]] \
        -load_pins [get_pins $name/A] -buffer_name ${port}_delay -location $location]
      lappend round_buffers $buffer
      foreach pin $sinks($name) {
        dict set arrivals $pin [expr {[dict get $arrivals $pin] + $best_delay}]
      }
    }
    puts "clock_balance: $port round $round, [llength $round_buffers] delay buffers added"
    incr added [llength $round_buffers]
    if {![llength $round_buffers]} {
      break
    }
    # Join the supply pins before the buffers are kept from repair, which global_connect then skips
    global_connect
    foreach buffer $round_buffers {
      set_dont_touch $buffer
    }
    estimate_parasitics -placement
  }
  set values [lmap pin $::sinks_of_net {pin_arrival $pin}]
  puts [format "clock_balance: %s after %d delay buffers, arrivals %.3f to %.3f ns" $port $added \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $added
}
