# Global routing settings

source $::env(FLOW_DIR)/common.tcl

# Route signals on met1 to met4 and clocks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Reserve capacity on the lower layers, where pin access and the cells' own wiring crowd
# Set here rather than at the floorplan, because the placer reads them too and would spread cells further.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Move clock sinks off the trunks
# The tree builder leaves a few registers on trunk nets, clocked one or two buffer levels early. Each goes
# to the nearest leaf of its own tree (clock_balance.tcl), which took the spread of clk_core arrivals at
# the slow corner from 0.97 to 0.63 ns in a scratch run. No cell moves, so no legalization is needed.
source $::env(FLOW_DIR)/clock_balance.tcl
puts "global_route_settings: [balance_clock_sinks clk_core] clk_core sinks moved to leaves"

# Keep cells out of the routing cells that an SRAM edge crosses
# The global router counts a routing cell (15 met2 pitches square) that a macro only partly covers as
# blocked on the macro's obstructed layers. Every pin of a cell placed there then overflows, and a clock
# trunk with its wider rule cannot leave it, so the router drops the trunk's rule. Hard placement
# blockages over those cells move the cells out before routing. Fixed cells, the taps and the address
# drivers beside their pins, stay, and each strip is cut around them.
set block [ord::get_db_block]
set gcell [expr {15 * [[[ord::get_db_tech] findLayer met2] getPitch]}]

# Return the spans of a strip, along the given axis (0 for x, 1 for y), left free by fixed cells
proc free_spans {x0 y0 x1 y1 axis fixed} {
  set cuts {}
  foreach box $fixed {
    lassign $box u0 v0 u1 v1
    if {$u1 > $x0 && $u0 < $x1 && $v1 > $y0 && $v0 < $y1} {
      lappend cuts [expr {$axis == 0 ? [list $u0 $u1] : [list $v0 $v1]}]
    }
  }
  set start [expr {$axis == 0 ? $x0 : $y0}]
  set end [expr {$axis == 0 ? $x1 : $y1}]
  set spans {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $start} {
      lappend spans [list $start $c0]
    }
    set start [expr {max($start, $c1)}]
  }
  if {$end > $start} {
    lappend spans [list $start $end]
  }
  return $spans
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set strips 0
foreach macro [sram_macros] {
  set box [$macro getBBox]
  set x0 [expr {([$box xMin] / $gcell) * $gcell}]
  set y0 [expr {([$box yMin] / $gcell) * $gcell}]
  set x1 [expr {(([$box xMax] + $gcell - 1) / $gcell) * $gcell}]
  set y1 [expr {(([$box yMax] + $gcell - 1) / $gcell) * $gcell}]
  foreach strip [list \
    [list $x0 $y0 $x1 [$box yMin] 0] \
    [list $x0 [$box yMax] $x1 $y1 0] \
    [list $x0 [$box yMin] [$box xMin] [$box yMax] 1] \
    [list [$box xMax] [$box yMin] $x1 [$box yMax] 1]] {
    lassign $strip strip_x0 strip_y0 strip_x1 strip_y1 axis
    if {$strip_x1 <= $strip_x0 || $strip_y1 <= $strip_y0} {
      continue
    }
    foreach span [free_spans $strip_x0 $strip_y0 $strip_x1 $strip_y1 $axis $fixed] {
      lassign $span s0 s1
      if {$axis == 0} {
        odb::dbBlockage_create $block $s0 $strip_y0 $s1 $strip_y1
      } else {
        odb::dbBlockage_create $block $strip_x0 $s0 $strip_x1 $s1
      }
      incr strips
    }
  }
}
puts "global_route_settings: $strips placement blockages along the SRAM edges, routing cell [um $gcell] um"

# Legalize the cells out of them, keeping a site either side of tie cells
source $::env(FLOW_DIR)/place_settings.tcl
detailed_placement
check_placement -verbose

# Place the clock delay chains against the tree cells they feed, and the trunk pins clear of the supply
# straps (trunk_cells.tcl)
source $::env(FLOW_DIR)/trunk_cells.tcl
place_trunk_cells 40 1.5

# Let the incremental routes after each repair finish with the same overflow at SRAM pins
# The flow's incremental calls do not take GLOBAL_ROUTE_ARGS, and without -allow_congestion they stop with
# GRT-0232 on the overflow that the first route accepted (see GLOBAL_ROUTE_ARGS in config_route.mk).
if {[info commands ::grt_global_route] == ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::grt_global_route {*}$args]
  }
}
