# Trial, not part of the flow: the trunk reroute of flow/eco_trunks.tcl, with the trunks' global-route
# guides below met3 narrowed to the box of the net's pins in that routing cell, grown by TRUNK_GUIDE_REACH
# um. Run on a copy of a routed build as the RUN_SCRIPT of the flow's "run" target (see
# runs/route/trunk_reroute_trials.rst); it writes 5_route_trunks_guides.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reach [expr {round($::env(TRUNK_GUIDE_REACH) * [$block getDbUnitsPerMicron])}]

set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    lappend trunks $net
  }
}
global_route -start_incremental
foreach net $trunks {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

set lower {li1 met1 met2}
set narrowed 0
set kept 0
foreach net $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getName] ni $lower} {
      continue
    }
    set box [$guide getBox]
    set x0 {}
    foreach pin $pins {
      if {[$pin xMax] < [$box xMin] || [$pin xMin] > [$box xMax] || [$pin yMax] < [$box yMin] || [$pin yMin] > [$box yMax]} {
        continue
      }
      if {$x0 == {}} {
        set x0 [$pin xMin]
        set y0 [$pin yMin]
        set x1 [$pin xMax]
        set y1 [$pin yMax]
      } else {
        set x0 [expr {min($x0, [$pin xMin])}]
        set y0 [expr {min($y0, [$pin yMin])}]
        set x1 [expr {max($x1, [$pin xMax])}]
        set y1 [expr {max($y1, [$pin yMax])}]
      }
    }
    if {$x0 == {}} {
      incr kept
      continue
    }
    set via_layer [$guide getViaLayer]
    set congested [$guide isCongested]
    set to_term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set rect [odb::Rect]
    $rect init [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
    set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $new setIsConnectedToTerm $to_term
    incr narrowed
  }
}
puts "eco_trunks_guides: [llength $trunks] trunk nets, $narrowed guides below met3 narrowed to their pins, $kept without a pin kept"

source $::env(FLOW_DIR)/detail_route_settings.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunks_guides_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_5_trunks_guides_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route_trunks_guides.odb
