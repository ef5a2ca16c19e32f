# Clock sink balancing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# Return the distance in database units from a point to the nearest pin or driver of a net
proc net_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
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

# Move each register and SRAM clock pin that sits on a trunk net, or any SRAM clock pin, to the nearest
# upright leaf of the same root. A sink on a trunk is clocked one or more buffer levels early, and an SRAM
# pin far from its leaf late.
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
        set best NULL
        set best_distance 1e12
        foreach leaf $leaves {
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
