# Trial, not part of the flow: the trunk reroute of flow/eco_trunks.tcl, with every signal net that has a
# wire shape on met1 to met3, or a via, within TRUNK_NEIGHBOUR_REACH um of a trunk net's pins routed again
# together with the trunks. The detailed router orders nets with a non-default rule first, so that the
# trunks are routed before those nets. Run on a copy of a routed build as the RUN_SCRIPT of the flow's
# "run" target (see runs/route/trunk_reroute_trials.rst); it writes 5_route_trunks_first.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reach [expr {int($::env(TRUNK_NEIGHBOUR_REACH) * [$block getDbUnitsPerMicron])}]

set trunks {}
set windows {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] == "NULL"} {
    continue
  }
  lappend trunks $net
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
# Signal nets with a wire shape on met1 to met3, or a via, inside a window; windows are binned on a grid
set bin [expr {50 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach window $windows {
  lassign $window x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins "$bx,$by" $window
    }
  }
}
set lower {met1 met2 met3}
set neighbours {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set hit 0
  $iterator begin $wire
  while {!$hit && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni $lower} {
        continue
      }
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
        for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
          if {![dict exists $bins "$bx,$by"]} {
            continue
          }
          foreach window [dict get $bins "$bx,$by"] {
            lassign $window x0 y0 x1 y1
            if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    lappend neighbours $net
  }
}
puts "eco_trunks_first: [llength $trunks] trunk nets, [llength $neighbours] signal nets near their pins"

global_route -start_incremental
foreach net [concat $trunks $neighbours] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

source $::env(FLOW_DIR)/detail_route_settings.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunks_first_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_5_trunks_first_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route_trunks_first.odb
