# Clock trunk loads behind an SRAM row, given a copy of their driver at the nearest channel (flow/eco.tcl)
#
# The tree step bounds the transition of every tree net with placement parasitics (clock_fanout.tcl), whose
# Steiner trees cross the SRAMs. A trunk net whose driver and load lie on the two sides of an SRAM row is
# routed round the macros instead: on run Z (make signoff at cb541bd) clknet_3_5_0_clk_core_regs_split_0
# drove two inverters beside it below u_lb1_o and one at (1799, 1658) um above it; its route ran east along
# the macro to x 2352 um and back, 1,806 um for 610 um across, and before the ECO rounds the flow's
# extraction read 0.508 ns at ss_100C_1v60 on the far load, against an estimate of 0.264 ns at the tree
# step.
#
# Here each tree net of either clock whose load pins read over a target with the round's extracted
# parasitics is examined. A load is behind a row when its route from the driver is more than 1.5 times its
# Manhattan distance and 200 um longer, and an SRAM of a row lies between the driver and the load, the one
# below and the other above. The channels of that row are the gaps between its macros and between its end
# macros and the core's edges; the loads behind one row take the channel that makes the shortest way from
# driver to load, and get a copy of the driver, fed from the driver's own input net, on the driver's side
# of the row at the channel's middle. Every path keeps its count of levels, and the copy's net runs
# straight through the channel. The net, the copy's net and the driver's input net are new nets, so that
# they get placement estimates in the round: their extracted parasitics are stale.

source $::env(FLOW_DIR)/clock_tree.tcl

# How far in um from the row's edge the copy sits, and the narrowest channel in um that is taken
set ::detour_row_clearance 15.0
set ::detour_channel_min 20.0

# Return the rows of SRAMs as a list of {y0 y1 boxes}, each box {x0 y0 x1 y1} in um, sorted by x
proc sram_rows {} {
  set rows [dict create]
  foreach macro [sram_macros] {
    lassign [inst_box $macro] x0 y0 x1 y1
    dict lappend rows [format "%.3f %.3f" $y0 $y1] [list $x0 $y0 $x1 $y1]
  }
  set result {}
  dict for {key boxes} $rows {
    lassign $key y0 y1
    lappend result [list $y0 $y1 [lsort -real -index 0 $boxes]]
  }
  return $result
}

# Return the row of SRAMs that lies between two points, the one below it and the other above it, with one
# of its macros within the x span of the two points (widened by the macro), as {y0 y1 boxes}; the row
# nearest the first point when several do; or an empty list
proc row_between {x0 y0 x1 y1} {
  set best {}
  set best_distance 1e12
  foreach row [sram_rows] {
    lassign $row row_y0 row_y1 boxes
    if {!(($y0 < $row_y0 && $y1 > $row_y1) || ($y1 < $row_y0 && $y0 > $row_y1))} {
      continue
    }
    set crossed 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} {
        set crossed 1
      }
    }
    if {!$crossed} {
      continue
    }
    set distance [expr {min(abs($y0 - $row_y0), abs($y0 - $row_y1))}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Return the middle of the channel of a row that makes the shortest way from one point through it to
# another, as its x in um, or an empty string when the row has no channel as wide as ::detour_channel_min
proc best_channel {row x0 x1} {
  lassign $row row_y0 row_y1 boxes
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set edges [list $core_x0]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  lappend edges $core_x1
  set best ""
  set best_length 1e12
  foreach {left right} $edges {
    if {$right - $left < $::detour_channel_min} {
      continue
    }
    set middle [expr {($left + $right) / 2.0}]
    set length [expr {abs($middle - $x0) + abs($middle - $x1)}]
    if {$length < $best_length} {
      set best $middle
      set best_length $length
    }
  }
  return $best
}

# Return the largest transition in ns at the load pins of a net, by the parasitics loaded
proc detour_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      utl::error FLW 970 "clock_detours: no transition at $name"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Put every pin of a net on a new net of the same kind and rule, destroy the old net, and return the new one
proc renew_net {net name} {
  set block [ord::get_db_block]
  set new_net [odb::dbNet_create $block $name]
  if {$new_net == "NULL"} {
    utl::error FLW 971 "clock_detours: a net named $name exists already"
  }
  $new_net setSigType [$net getSigType]
  $new_net setNonDefaultRule [$net getNonDefaultRule]
  foreach iterm [$net getITerms] {
    move_iterm $iterm $new_net
  }
  odb::dbNet_destroy $net
  return $new_net
}

# Give the loads behind an SRAM row of every tree net over the target (ns) a driver copy at the row's
# channel. Needs the round's extracted parasitics and the procedures of route_paths.tcl and flow/eco.tcl
# (move_iterm). Returns the count of copies; prints each net over the target and what was done with it.
proc repair_clock_detours {target} {
  set block [ord::get_db_block]
  set copies 0
  set examined 0
  set over {}
  foreach port {clk_core hclk} {
    foreach item [clock_tree_nets $port] {
      set net [lindex $item 0]
      set slew [detour_net_slew $net]
      incr examined
      if {$slew > $target} {
        lappend over [list [$net getName] $slew]
      }
    }
  }
  # Nets are taken by name, since a net split before may have been renewed as another's input net
  foreach item $over {
    lassign $item name slew
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [$block findNet "${name}_detour"]
    }
    if {$net == "NULL"} {
      utl::error FLW 972 "clock_detours: net $name is gone"
    }
    set name [$net getName]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver == "NULL" || ![is_tree_cell [[$driver getInst] getMaster]] \
        || [[[$driver getInst] findITerm A] getNet] == "NULL"} {
      puts [format "clock_detours: %s reads %.3f ns; its driver is no buffer or inverter, left" $name $slew]
      continue
    }
    set driver_inst [$driver getInst]
    set parent [[$driver_inst findITerm A] getNet]
    # Routed distance from the driver to each load, along the detailed route
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set graph [route_join_pins [route_graph [route_segments $net]] $pin_boxes]
    if {![dict size $graph]} {
      puts [format "clock_detours: %s reads %.3f ns and has no route, left" $name $slew]
      continue
    }
    lassign [iterm_center $driver] driver_x driver_y
    set source [route_nearest $graph [dbu $driver_x] [dbu $driver_y]]
    lassign [route_distances $graph $source] distance previous
    # The loads behind a row, grouped by the channel they take
    set groups [dict create]
    foreach load $loads {
      lassign [iterm_center $load] x y
      set point [route_nearest $distance [dbu $x] [dbu $y]]
      set routed [um [dict get $distance $point]]
      set direct [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$routed <= 1.5 * $direct || $routed - $direct <= 200.0} {
        continue
      }
      set row [row_between $driver_x $driver_y $x $y]
      if {![llength $row]} {
        puts [format "clock_detours: %s: %s has %.0f um of route for %.0f um, with no SRAM row between" \
          $name [[$load getInst] getName] $routed $direct]
        continue
      }
      set channel [best_channel $row $driver_x $x]
      if {$channel eq ""} {
        continue
      }
      lassign $row row_y0 row_y1
      set copy_y [expr {$driver_y < $row_y0 ? $row_y0 - $::detour_row_clearance : $row_y1 + $::detour_row_clearance}]
      dict lappend groups [format "%.3f %.3f" $channel $copy_y] $load
      puts [format "clock_detours: %s: %s has %.0f um of route for %.0f um, behind the row at y %.1f to %.1f um;\
        channel at x %.1f um" $name [[$load getInst] getName] $routed $direct $row_y0 $row_y1 $channel]
    }
    if {![dict size $groups]} {
      puts [format "clock_detours: %s reads %.3f ns with no load behind an SRAM row, left" $name $slew]
      continue
    }
    set output_pin [expr {[is_inverter [$driver_inst getMaster]] ? "Y" : "X"}]
    set index 0
    dict for {place group} $groups {
      lassign $place x y
      while {[$block findInst "[$driver_inst getName]_detour_$index"] != "NULL" \
          || [$block findNet "${name}_detour_$index"] != "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create $block [$driver_inst getMaster] "[$driver_inst getName]_detour_$index"]
      place_at_free_site $copy $x $y 50
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "${name}_detour_$index"]
      $copy_net setSigType CLOCK
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
      [$copy findITerm A] connect $parent
      [$copy findITerm $output_pin] connect $copy_net
      foreach load $group {
        move_iterm $load $copy_net
      }
      lassign [lmap value [$copy getLocation] {um $value}] copy_x copy_y
      puts [format "clock_detours: %s (%.3f ns): %d of its %d loads to %s at (%.1f, %.1f)" $name $slew \
        [llength $group] [llength $loads] [$copy getName] $copy_x $copy_y]
      incr copies
    }
    renew_net $net ${name}_near
    renew_net $parent "[$parent getName]_detour"
  }
  puts [format "clock_detours: %d tree nets, %d over %.3f ns, %d driver copies" $examined [llength $over] $target $copies]
  return $copies
}
