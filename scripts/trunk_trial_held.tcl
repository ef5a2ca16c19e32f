# Trial, not part of the flow: the clock trunks routed first, alone, and held while every other signal net
# is routed again around them. Step A: every other signal net is made special (the detailed router leaves
# special nets alone) with its wire removed, and the trunks are routed globally and in detail. Step B: the
# trunks' wires are copied into special wires and the trunks made special, the other nets are made regular
# again, and the detailed router routes them along their guides from the input database, with the trunks as
# fixed shapes. Step C: the trunks are made regular again with their wires from step A. Run on a copy of a
# routed build as the RUN_SCRIPT of the flow's "run" target (see runs/route/trunk_reroute_trials.rst); it
# writes 5_route_trunks_held.odb. On run E's layout the router crashed at the end of step A (signal 11 while
# writing pin access points), so steps B and C have not run.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set trunks {}
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getNonDefaultRule] != "NULL"} {
    lappend trunks $net
  } else {
    lappend others $net
  }
}
if {![llength $trunks]} {
  utl::error FLW 892 "trunk_trial_held: no net with a non-default rule"
}

# Keep the other nets' guides for step B
set saved_guides {}
foreach net $others {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved_guides [list $net [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
  }
}
puts "trunk_trial_held: [llength $trunks] trunks, [llength $others] other signal nets, [llength $saved_guides] guides kept"

# Step A: the other nets lose their wires and guides (the detailed router reads a special net's guides too,
# DRT-0218) and become special
foreach net $others {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
}
global_route -start_incremental
foreach net $trunks {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
source $::env(FLOW_DIR)/detail_route_settings.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunks_held_a_drc.rpt -verbose 1
puts "trunk_trial_held: step A done"

# Step B: the trunks' wires as special wires
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set copied 0
set odd 0
foreach net $trunks {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    utl::error FLW 893 "trunk_trial_held: trunk [$net getName] not routed in step A"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        # A special wire needs one even side (DRT-0102): a box odd both ways grows by 1 nm
        set x1 [$shape xMax]
        if {([$shape xMax] - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2} {
          incr x1
          incr odd
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x1 [$shape yMax] NONE
      }
      incr copied
    }
  }
  $net setSpecial
}
foreach net $others {
  $net clearSpecial
}
set restored 0
foreach item $saved_guides {
  lassign $item net layer via_layer x0 y0 x1 y1 congested to_term
  set found 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] == $layer && [$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 \
        && [$box yMax] == $y1} {
      set found 1
      break
    }
  }
  if {!$found} {
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsConnectedToTerm $to_term
    incr restored
  }
}
puts "trunk_trial_held: $copied trunk shapes held as special wires ($odd grown by 1 nm), $restored guides of other nets restored"
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunks_held_b_drc.rpt -verbose 1
puts "trunk_trial_held: step B done"

# Step C
set lost 0
foreach net $trunks {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] == "NULL"} {
    incr lost
  }
}
puts "trunk_trial_held: trunks regular again, $lost of them without a wire"
write_db $::env(RESULTS_DIR)/5_route_trunks_held.odb
