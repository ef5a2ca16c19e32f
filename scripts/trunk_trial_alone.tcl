# Trial, not part of the flow: the clock trunks routed alone. Every signal net other than the trunks is
# removed from a copy of the routed database, and the trunks are routed again globally and in detail, so
# that only the cells, the SRAMs and the supply grid stand in their way. The trunk report on the result
# shows how many exceptions the cells and the grid cause without any other net. Run on a copy of a routed
# build as the RUN_SCRIPT of the flow's "run" target (see runs/route/trunk_reroute_trials.rst); it writes
# 5_route_trunks_alone.odb, which is not a layout of the block.
# The database alone, without timing: the timer does not follow the removal of nets (ORD-2008)
source $::env(FLOW_DIR)/common.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Cells and nets kept from repair cannot lose a net (ODB-0370): release them in this copy
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set trunks 0
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getNonDefaultRule] != "NULL"} {
    incr trunks
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk_trial_alone: $trunks trunk nets kept, $removed other signal nets removed"
if {!$trunks} {
  utl::error FLW 891 "trunk_trial_alone: no net with a non-default rule"
}

global_route -allow_congestion
source $::env(FLOW_DIR)/detail_route_settings.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunks_alone_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_route_trunks_alone.odb
