# Paths along the detailed routes of a net (sourced by flow/eco.tcl)
#
# A net whose route detours round the SRAMs is longer than the Steiner tree that repair_design plans its
# buffers on, so the repair finds such a net over the slew limit with the extracted parasitics and cannot
# mend it. These procedures read the routed wire of a net and find the point halfway along the route from
# the driver to its farthest load, where flow/eco.tcl places a buffer.

# Return the wire segments of a routed net as {x0 y0 x1 y1} lists in database units
# The detailed router writes each segment as a path of its own; a junction starts a path at an earlier
# point, and a via keeps the point and changes the layer.
proc route_segments {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set segments {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT \
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set last [dict get $points [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {[llength $last] && $last ne $point} {
        lappend segments [list {*}$last {*}$point]
      }
      set last $point
    }
  }
  return $segments
}

# Return the graph of a net's route as a dict: point "x y" -> list of {neighbour length} pairs
# A point that lies inside another segment (a T junction) splits that segment.
proc route_graph {segments} {
  set points [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set points "$x0 $y0" 1
    dict set points "$x1 $y1" 1
  }
  set graph [dict create]
  foreach point [dict keys $points] {
    dict set graph $point {}
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    foreach point [dict keys $points] {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $point]
      }
    }
    set previous {}
    foreach entry [lsort -integer -index 0 $on] {
      set point [lindex $entry 1]
      if {[llength $previous]} {
        lassign $previous px py
        lassign $point x y
        set length [expr {abs($x - $px) + abs($y - $py)}]
        dict lappend graph $previous [list $point $length]
        dict lappend graph $point [list $previous $length]
      }
      set previous $point
    }
  }
  return $graph
}

# Join the route points that lie on one pin, given the pins' boxes as {x0 y0 x1 y1} lists in database units
# The detailed router may reach a pin by two stubs and let the pin's own shape join them, so the wire alone
# falls into pieces. On lb0_e_rdata[4] in the continuation of run J at commit ecdc4c0, the driver's pin held
# two stubs: one to a load 14 um away, the other 900 um round to the wire buffer the net drives. Read from
# the wire alone the route to that buffer was 8.5 um, the net was not split, and sign-off found 0.945 ns of
# slew at the buffer at ss. Points on one pin are joined by an edge of their Manhattan distance.
proc route_join_pins {graph boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set on {}
    foreach point [dict keys $graph] {
      lassign $point x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend on $point
      }
    }
    for {set i 1} {$i < [llength $on]} {incr i} {
      set first [lindex $on 0]
      set point [lindex $on $i]
      lassign $first fx fy
      lassign $point x y
      set length [expr {abs($x - $fx) + abs($y - $fy)}]
      dict lappend graph $first [list $point $length]
      dict lappend graph $point [list $first $length]
    }
  }
  return $graph
}

# Return the point nearest a location in database units among the keys of a dict of points (a graph, or
# the distances from route_distances)
proc route_nearest {graph x y} {
  set best {}
  set best_distance 1e18
  foreach point [dict keys $graph] {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Shortest routed distances from a source point, as {distances predecessors} dicts
proc route_distances {graph source} {
  set distance [dict create $source 0]
  set previous [dict create]
  set open [dict create $source 0]
  while {[dict size $open]} {
    set point {}
    set best 1e18
    dict for {candidate value} $open {
      if {$value < $best} {
        set point $candidate
        set best $value
      }
    }
    dict unset open $point
    foreach edge [dict get $graph $point] {
      lassign $edge next length
      set value [expr {$best + $length}]
      if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
        dict set distance $next $value
        dict set previous $next $point
        dict set open $next $value
      }
    }
  }
  return [list $distance $previous]
}

# Return the point halfway along the route from the source to a target, as {x y before after}, where
# before and after are the graph points of the route edge that holds it
proc route_midpoint {distance previous target} {
  set half [expr {[dict get $distance $target] / 2.0}]
  set after $target
  while {[dict exists $previous $after]} {
    set before [dict get $previous $after]
    set d0 [dict get $distance $before]
    if {$d0 <= $half} {
      lassign $before x0 y0
      lassign $after x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set t [expr {$length > 0 ? ($half - $d0) / double($length) : 0.0}]
      return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}] $before $after]
    }
    set after $before
  }
  return {}
}

# Return whether the route from the source to a point passes the edge from before to after
proc route_passes {previous point before after} {
  while {[dict exists $previous $point]} {
    set parent [dict get $previous $point]
    if {$point eq $after && $parent eq $before} {
      return 1
    }
    set point $parent
  }
  return 0
}
