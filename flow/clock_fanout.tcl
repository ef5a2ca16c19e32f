# Clock tree fanout bound

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# Return the load pins of a net: every input pin, dummy loads and clock gates included
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the tree nets of both clocks, trunks and leaves of every level, with more loads than a limit, as
# a list of {net loads}
proc over_full_tree_nets {limit} {
  set over {}
  foreach port {clk_core hclk} {
    foreach item [clock_tree_nets $port] {
      set net [lindex $item 0]
      set count [llength [net_loads $net]]
      if {$count > $limit} {
        lappend over [list $net $count]
      }
    }
  }
  return $over
}

# Divide pins into a count of groups of near-equal size by location: halve along the longer side of their
# bounding box, in proportion to the groups on each side, until each part is one group
proc divide_pins {pins groups} {
  if {$groups <= 1} {
    return [list $pins]
  }
  set points {}
  foreach iterm $pins {
    lassign [iterm_center $iterm] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {int(round(double([llength $pins]) * $first_groups / $groups))}]
  return [concat [divide_pins [lrange $sorted 0 [expr {$first_count - 1}]] $first_groups] \
    [divide_pins [lrange $sorted $first_count end] [expr {$groups - $first_groups}]]]
}

# Return the middle of a list of pins in microns as {x y}
proc pins_center {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Split one net with more loads than the limit. Return the count of driver copies made.
# The loads are divided by location into groups of at most the limit (split_tree_net_groups).
proc split_tree_net {net limit} {
  set groups [expr {([llength [net_loads $net]] + $limit - 1) / $limit}]
  return [split_tree_net_groups $net $groups]
}

# Split one net into a count of groups of loads by location. Return the count of driver copies made.
# The driver keeps the group nearest to it, and each other group gets a copy of the driver, on the
# driver's own input net, placed at the middle of the loads it takes (place center) or half way from the
# driver to that middle (place toward). Every path keeps its count of levels.
proc split_tree_net_groups {net groups {place center}} {
  set block [ord::get_db_block]
  set loads [net_loads $net]
  set driver [net_driver $net]
  if {$driver == "NULL" || ![is_tree_cell [$driver getMaster]]} {
    utl::error FLW 880 "clock_fanout: [$net getName] has [llength $loads] loads and no buffer or inverter driver to copy"
  }
  set input_net [[$driver findITerm A] getNet]
  set output_pin [expr {[is_inverter [$driver getMaster]] ? "Y" : "X"}]
  set parts [divide_pins $loads $groups]
  # The driver keeps the group whose middle lies nearest to it
  lassign [lmap value [$driver getLocation] {um $value}] driver_x driver_y
  set kept 0
  set best 1e12
  for {set index 0} {$index < [llength $parts]} {incr index} {
    lassign [pins_center [lindex $parts $index]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $best} {
      set best $distance
      set kept $index
    }
  }
  set copies 0
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {$index == $kept} {
      continue
    }
    set part [lindex $parts $index]
    set suffix 0
    while {[$block findInst "[$driver getName]_split_$suffix"] != "NULL" || \
      [$block findNet "[$net getName]_split_$suffix"] != "NULL"} {
      incr suffix
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$suffix"]
    $copy_net setSigType CLOCK
    if {$place eq "toward"} {
      lassign [iterm_center $driver] driver_center_x driver_center_y
      lassign [pins_center $part] part_x part_y
      set x [expr {($driver_center_x + $part_x) / 2}]
      set y [expr {($driver_center_y + $part_y) / 2}]
    } else {
      lassign [pins_center $part] x y
    }
    set width [um [[$driver getMaster] getWidth]]
    set height [um [[$driver getMaster] getHeight]]
    $copy setLocation [dbu [expr {$x - $width / 2}]] [dbu [expr {$y - $height / 2}]]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    [$copy findITerm $output_pin] connect $copy_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
    puts [format "clock_fanout: %s split, %d of its %d loads to %s at (%.1f, %.1f)" [$net getName] \
      [llength $part] [llength $loads] [$copy getName] $x $y]
  }
  return $copies
}

# Split every over-full tree net of both clocks until none is left, and return the count of copies.
# The tree builder stops dividing its H-tree where a region holds 15 sinks on average, so single nets at
# any level can carry more: on the previous placement clknet_5_2_0_clk_core_regs (a trunk) had 20 loads,
# clknet_2_3_0_u_inv.engine_clk 17 and the hclk leaf clknet_4_10_0_hclk 18, over the SDC's fanout limit
# of 16, and this OpenROAD's clock_tree_synthesis has no option that bounds the fanout of every level.
# A parent net gains one load for each copy, so a parent that the copies fill is split on the next pass;
# the clock port's net, driven by the port alone, cannot be split and stops the flow.
proc bound_clock_fanout {limit} {
  set copies 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set over [over_full_tree_nets $limit]
    if {![llength $over]} {
      global_connect
      return $copies
    }
    foreach item $over {
      incr copies [split_tree_net [lindex $item 0] $limit]
    }
  }
  utl::error FLW 881 "clock_fanout: tree nets still over $limit loads after $pass passes"
}

# Stop the flow if any tree net of either clock has more loads than the limit
proc check_clock_fanout {limit} {
  set over [over_full_tree_nets $limit]
  foreach item $over {
    puts "clock_fanout: [[lindex $item 0] getName] has [lindex $item 1] loads, over $limit"
  }
  if {[llength $over]} {
    utl::error FLW 882 "clock_fanout: [llength $over] clock tree nets over $limit loads"
  }
  puts "clock_fanout: every tree net of clk_core and hclk within $limit loads"
}

# Return the largest transition in ns at the load pins of a net, by the constraints and parasitics loaded
proc tree_net_load_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      utl::error FLW 959 "clock_fanout: no transition at $name"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Return the input net of a tree net's driver, or NULL where the driver is no buffer or inverter (a clock
# port or a clock gate)
proc tree_net_parent {net} {
  set driver [net_driver $net]
  if {$driver == "NULL" || ![is_tree_cell [$driver getMaster]]} {
    return NULL
  }
  return [[$driver findITerm A] getNet]
}

# Return whether a net may take the input of one more driver copy: it can be split in turn (two loads or
# more, its driver and its own parent's driver buffers or inverters), or its load pins read at most 90% of
# the target. A port's or a clock gate's output net thus takes no copy.
proc tree_net_parent_takes_copy {net target} {
  set parent [tree_net_parent $net]
  if {$parent != "NULL" && [llength [net_loads $net]] >= 2 && [tree_net_parent $parent] != "NULL"} {
    return 1
  }
  if {$parent == "NULL"} {
    return 0
  }
  return [expr {[tree_net_load_slew $net] <= 0.9 * $target}]
}

# Split the tree nets of both clocks whose load pins see more transition than a target (ns), and time the
# tree again, for at most a count of passes. A net is divided by location into as many groups as its
# transition is times the target, each further group on a copy of the driver placed half way from the
# driver to the group (split_tree_net_groups toward), so that the wire to a far group is shared between
# the parent net and the copy's own net. Copies beside the driver (commit a5ced2a) met the target too, but
# left far groups on nets as long as before, which after routing took repeaters and made those registers
# late (run Y). A net whose parent net is split in the same pass waits for the next, since its driver's
# input transition falls with the parent's, and a parent that copies take over the target is split in a
# later pass. A parent that copies take over the fanout limit is split by count. A net with one load, a
# net whose driver is no buffer or inverter, and a net whose parent cannot take a copy
# (tree_net_parent_takes_copy) are left and named: on run X's tree a copy of the clk_core port buffer took
# the port's net from 0.216 to 0.385 ns, a copy below u_inv's clock gate its output net to 0.399 ns, and
# copies below the net after that gate, which cannot be split, took it from 0.337 to 0.374 ns. After the
# passes, a load pin over the limit (ns) stops the flow. Needs propagated clocks and parasitics. Returns
# the count of copies.
proc bound_clock_slew {target limit max_loads passes} {
  set copies 0
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    set over [dict create]
    set left {}
    set worst 0.0
    foreach port {clk_core hclk} {
      foreach item [clock_tree_nets $port] {
        set net [lindex $item 0]
        set slew [tree_net_load_slew $net]
        set worst [expr {max($worst, $slew)}]
        set count [llength [net_loads $net]]
        if {$slew <= $target && $count <= $max_loads} {
          continue
        }
        set parent [tree_net_parent $net]
        if {$count < 2 || $parent == "NULL" || ![tree_net_parent_takes_copy $parent $target]} {
          lappend left [list $net $slew $count]
        } else {
          dict set over $net [list $slew $count $parent]
        }
      }
    }
    # Nets below another net of the list wait for the next pass
    set split_now {}
    dict for {net item} $over {
      lassign $item slew count parent
      if {![dict exists $over $parent]} {
        lappend split_now [list $net $slew $count]
      }
    }
    puts [format "clock_fanout: slew pass %d, worst %.3f ns at a tree load pin, %d nets over %.3f ns or %d loads, %d split now, %d that cannot be split" \
      $pass $worst [dict size $over] $target $max_loads [llength $split_now] [llength $left]]
    if {![llength $split_now] || $pass > $passes} {
      break
    }
    foreach item $split_now {
      lassign $item net slew count
      if {$count > $max_loads} {
        set groups [expr {($count + $max_loads - 1) / $max_loads}]
      } else {
        set groups [expr {min($count, int(ceil($slew / $target)))}]
      }
      puts [format "clock_fanout: %s, %d loads, %.3f ns: in %d groups" [$net getName] $count $slew $groups]
      incr copies [split_tree_net_groups $net $groups toward]
    }
    global_connect
    estimate_parasitics -placement
    # Every delay is computed again: with the timer's own update, the next pass read the old transitions
    # of drivers whose loads had moved to a copy (on run X's tree, 0.433 ns at the three loads left of
    # clknet_3_1_0_clk_core_regs, 0.23 pF, which read 0.255 ns after a full update and in a new session)
    sta::delays_invalid
    sta::find_delays
  }
  set faults 0
  foreach item [concat [lmap {net item} $over {list $net {*}[lrange $item 0 1]}] $left] {
    lassign $item net slew count
    puts [format "clock_fanout: %s, %d loads, %.3f ns over %.3f ns or %d loads, left%s" [$net getName] $count $slew \
      $target $max_loads [expr {$slew > $limit ? [format " over the limit of %.3f ns" $limit] : ""}]]
    if {$slew > $limit || $count > $max_loads} {
      incr faults
    }
  }
  if {$faults} {
    utl::error FLW 960 "clock_fanout: $faults tree nets over [format %.3f $limit] ns or $max_loads loads after $passes passes"
  }
  return $copies
}
