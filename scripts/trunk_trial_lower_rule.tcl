# Trial, not part of the flow: the trunk reroute of flow/eco_trunks.tcl, with the trunk rule given double
# width and double spacing on met1 and met2 as well, so that the detailed router pays for a trunk wire
# below met3 as it does on met3 and met4. Run on a copy of a routed build as the RUN_SCRIPT of the flow's
# "run" target (see runs/route/trunk_reroute_trials.rst); it writes 5_route_trunks_lower_rule.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set rule [$block findNonDefaultRule clock_trunk]
if {$rule == "NULL"} {
  utl::error FLW 890 "trunk_trial_lower_rule: no clock_trunk rule in the database"
}
foreach layer_name {met1 met2} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule == "NULL"} {
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  }
  $layer_rule setWidth [expr {2 * [$layer getWidth]}]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  puts "trunk_trial_lower_rule: $layer_name width [$layer_rule getWidth] spacing [$layer_rule getSpacing]"
}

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
puts "trunk_trial_lower_rule: [llength $trunks] trunk nets routed again globally with their rule"

source $::env(FLOW_DIR)/detail_route_settings.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunks_lower_rule_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_5_trunks_lower_rule_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route_trunks_lower_rule.odb
