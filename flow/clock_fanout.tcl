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
# The loads are divided by location into groups of at most the limit, the driver keeps the group nearest
# to it, and each other group gets a copy of the driver, on the driver's own input net, at the middle of
# the loads it takes. Every path keeps its count of levels.
proc split_tree_net {net limit} {
  set block [ord::get_db_block]
  set loads [net_loads $net]
  set driver [net_driver $net]
  if {$driver == "NULL" || ![is_tree_cell [$driver getMaster]]} {
    utl::error FLW 880 "clock_fanout: [$net getName] has [llength $loads] loads and no buffer or inverter driver to copy"
  }
  set input_net [[$driver findITerm A] getNet]
  set output_pin [expr {[is_inverter [$driver getMaster]] ? "Y" : "X"}]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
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
    lassign [pins_center $part] x y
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
