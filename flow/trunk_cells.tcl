# Placement of the clock tree cells on the trunks, ahead of routing
#
# Two causes of trunk wiring below met3 are taken away here (runs/route/trunk_reroute_trials.rst).
#
# Delay chains. clock_balance.tcl puts delay buffers ahead of early branches, each inserted at the location
# of the clkbuf_16 that it feeds, and legalization then left it a row or a few sites away. The net between
# the two drives a tree cell, so it is a trunk net, and the detailed router joined the pins with met1 and
# met2 pieces off the pins: on the layout of Release 1.4 before any ECO round, 255 of the 544 trunk
# segments off met3 and met4 lay on these 322 nets of two pins each. Each chain now goes into the row of the
# cell it feeds, every output pin against the input pin it drives, so that the connection is a short
# piece at the two pins.
#
# Supply straps. The met4 straps reach the met1 rails through via stacks with pads on met2 and met3 in
# every row, and a double-width met3 wire cannot come within its spacing of them: 71 of the other 289
# segments lay within 1 um of a strap. Each tree cell, or chain with its cell, moves along its row until
# its pins on trunk nets are clear of the straps.
#
# Each group is held in place while the other cells are legalized around it.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# Return the x extent of a master's pin in database units, relative to the cell's origin in R0
proc pin_x_extent {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm == "NULL"} {
    utl::error FLW 890 "trunk_cells: [$master getName] has no pin $name"
  }
  set x0 ""
  set x1 ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
      set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
    }
  }
  return [list $x0 $x1]
}

# Return the x extent of a pin for a cell at x in the row's own orientation
proc placed_pin_x {master name x} {
  lassign [pin_x_extent $master $name] x0 x1
  return [list [expr {$x + $x0}] [expr {$x + $x1}]]
}

# Return the input and output pin names of a buffer or inverter master
proc buffer_pins {master} {
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  return [list $input $output]
}

# Return whether a net is a trunk: the trunks carry the clock_trunk rule from cts_finish.tcl
proc is_trunk_net {net} {
  return [expr {$net != "NULL" && [$net getNonDefaultRule] != "NULL"}]
}

# Return the delay chains of the clock trees as {target cells}, where target is the tree cell that the
# chain feeds and cells runs from the delay buffer that drives target back to the first of the chain
proc delay_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_delay_cell [$inst getMaster]]} {
      continue
    }
    set output [tree_cell_output $inst]
    if {$output == "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set target [[lindex $loads 0] getInst]
    set target_master [$target getMaster]
    if {![is_tree_cell $target_master] || [is_delay_cell $target_master]} {
      continue
    }
    # Walk back through delay buffers that drive only the next one
    set cells [list $inst]
    set current $inst
    while {1} {
      lassign [buffer_pins [$current getMaster]] input_pin output_pin
      set net [[$current findITerm $input_pin] getNet]
      set driver ""
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr count
        }
      }
      if {$driver eq "" || $count != 1 || ![is_delay_cell [$driver getMaster]]} {
        break
      }
      lappend cells $driver
      set current $driver
    }
    lappend chains [list $target $cells]
  }
  return $chains
}

# Return the groups to place as {target cells pins}: each delay chain with the cell it feeds, and each
# other tree cell with a pin on a trunk net alone. pins lists the group's pins on trunk nets as
# {instance pin}, without those that join the cells of a chain.
proc trunk_groups {} {
  set groups {}
  set grouped [dict create]
  foreach chain [delay_chains] {
    lassign $chain target cells
    set pins {}
    set first [lindex $cells end]
    lassign [buffer_pins [$first getMaster]] input_pin output_pin
    if {[is_trunk_net [[$first findITerm $input_pin] getNet]]} {
      lappend pins [list $first $input_pin]
    }
    lassign [buffer_pins [$target getMaster]] input_pin output_pin
    if {[is_trunk_net [[$target findITerm $output_pin] getNet]]} {
      lappend pins [list $target $output_pin]
    }
    lappend groups [list $target $cells $pins]
    foreach inst [list $target {*}$cells] {
      dict set grouped [$inst getName] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $grouped [$inst getName]] || ![is_tree_cell [$inst getMaster]]} {
      continue
    }
    set pins {}
    foreach name [buffer_pins [$inst getMaster]] {
      if {[is_trunk_net [[$inst findITerm $name] getNet]]} {
        lappend pins [list $inst $name]
      }
    }
    if {[llength $pins]} {
      lappend groups [list $inst {} $pins]
    }
  }
  return $groups
}

# Return the met4 supply straps as boxes {x0 y0 x1 y1}
proc supply_straps {} {
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getDX] >= [$box getDY]} {
          continue
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 894 "trunk_cells: no met4 supply strap found"
  }
  return $straps
}

# Return the row segment that holds a cell's origin
proc row_of {inst} {
  lassign [$inst getLocation] x y
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Return whether a span of a row overlaps a box of the list
proc span_blocked {x0 x1 y0 y1 boxes} {
  foreach box $boxes {
    lassign $box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

# Return the cells of a group with its target at x as {instance x} from west to east: a chain lies west
# of its target, each cell against the one it drives
proc group_layout {target cells x} {
  set layout [list [list $target $x]]
  set west $x
  foreach cell $cells {
    set west [expr {$west - [[$cell getMaster] getWidth]}]
    set layout [linsert $layout 0 [list $cell $west]]
  }
  return $layout
}

# Place every group: chains against their targets, and trunk pins at least clearance (um) from the met4
# straps where a shift along the row by up to reach_sites sites allows it. The cells keep the row's own
# orientation: the legalizations of later steps turn a mirrored cell back to it (seen in a trial, where
# chains placed mirrored east of their targets came back with their pins apart). Returns a dict of counts.
proc place_trunk_cells {reach_sites clearance} {
  set block [ord::get_db_block]
  set groups [trunk_groups]
  if {![llength $groups]} {
    utl::error FLW 891 "trunk_cells: no tree cell on a trunk net found"
  }
  set straps [supply_straps]
  set clearance [dbu $clearance]

  # Fixed cells, macros and hard placement blockages
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set counts [dict create groups [llength $groups] chains 0 moved 0 clear 0 near_strap 0 left 0]
  set placed {}
  set held {}
  set largest_gap 0
  foreach group $groups {
    lassign $group target cells pins
    set row [row_of $target]
    if {$row == "NULL"} {
      utl::error FLW 892 "trunk_cells: [$target getName] lies in no row"
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    set orient [$row getOrient]
    lassign [$target getLocation] target_x

    # Candidates by growing shift; the first with clear trunk pins, else the first legal one
    set choice ""
    set fallback ""
    for {set step 0} {$step <= 2 * $reach_sites && $choice eq ""} {incr step} {
      set shift [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site}]
      set layout [group_layout $target $cells [expr {$target_x + $shift}]]
      set x0 [lindex $layout 0 1]
      set x1 [expr {$target_x + $shift + [[$target getMaster] getWidth]}]
      if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} {
        continue
      }
      if {[span_blocked $x0 $x1 $y0 $y1 $obstacles] || [span_blocked $x0 $x1 $y0 $y1 $placed]} {
        continue
      }
      set clear 1
      foreach pin $pins {
        lassign $pin inst name
        foreach item $layout {
          lassign $item cell cell_x
          if {$cell == $inst} {
            lassign [placed_pin_x [$inst getMaster] $name $cell_x] p0 p1
          }
        }
        if {[span_blocked [expr {$p0 - $clearance}] [expr {$p1 + $clearance}] $y0 $y1 $straps]} {
          set clear 0
        }
      }
      set candidate [list $layout $x0 $x1 $shift $clear]
      if {$fallback eq ""} {
        set fallback $candidate
      }
      if {$clear} {
        set choice $candidate
      }
    }
    if {$choice eq ""} {
      set choice $fallback
    }
    if {$choice eq ""} {
      utl::warn FLW 893 "trunk_cells: no room in the row of [$target getName] within $reach_sites sites, left"
      dict incr counts left
      continue
    }
    lassign $choice layout x0 x1 shift clear
    lappend placed [list $x0 $y0 $x1 $y1]
    dict incr counts [expr {$clear ? "clear" : "near_strap"}]
    if {$shift != 0} {
      dict incr counts moved
    }
    if {[llength $cells]} {
      dict incr counts chains
    }
    foreach item $layout {
      lassign $item cell cell_x
      $cell setOrient $orient
      $cell setLocation $cell_x $y0
      lappend held $cell
    }

    # Gap between each output pin of a chain and the input pin it drives
    set driven $target
    foreach cell $cells {
      lassign [buffer_pins [$cell getMaster]] input_pin output_pin
      lassign [buffer_pins [$driven getMaster]] next_input next_output
      lassign [$cell getLocation] cell_x
      lassign [$driven getLocation] driven_x
      lassign [placed_pin_x [$cell getMaster] $output_pin $cell_x] o0 o1
      lassign [placed_pin_x [$driven getMaster] $next_input $driven_x] i0 i1
      set largest_gap [expr {max($largest_gap, max(0, max($i0 - $o1, $o0 - $i1)))}]
      set driven $cell
    }
  }

  # Legalize the other cells around the held groups
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict set counts largest_gap_um [um $largest_gap]
  puts "trunk_cells: $counts"
  return $counts
}
