# Route again, in a session of their own, the clock trunk nets that the ECO round changed
#
# The ECO stage's antenna rounds lift the trunks' non-default rule around each repair (GRT-0183 otherwise,
# flow/common.tcl with_nets_released). On bands_final the detailed route that followed in the same session
# left 60 trunk nets connected to only part of their pins, while the same nets before the ECO stage were
# whole. Here the rule stays in place for the global route too: with it lifted, the guides held room for
# single-width wires only, the detailed router took met1 and met2 where the double-width wire did not fit,
# and the trunk report on bands_final rose from 243 to 721 segments off met3 and met4. The global router
# keeps clock nets on met3 and met4 (flow/fastroute.tcl).
#
# Only the trunk nets whose wires the round changed are routed again; the others are held as fixed wires
# meanwhile (flow/trunk_wires.tcl). Routing all of them again, among the other nets already routed, took
# the unchanged ones in round 1 of the release run at commit e6478ff from 24 exceptions to 42.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_route.odb 5_route.sdc
write_db $::env(RESULTS_DIR)/5_route_before_trunks.odb
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(FLOW_DIR)/trunk_wires.tcl
set trunks [trunk_nets]
if {![llength $trunks]} {
  utl::error FLW 883 "eco_trunks: no net with a non-default rule"
}

# The trunk nets whose wires the round changed (those it routed, since it held the others), found against
# the database the round started from
set before_file $::env(RESULTS_DIR)/5_route_before_eco.odb
if {![file isfile $before_file]} {
  utl::error FLW 887 "eco_trunks: $before_file is missing"
}
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $before_file
set before_block [[$before_db getChip] getBlock]
set reroute {}
set held {}
foreach net $trunks {
  set old_net [$before_block findNet [$net getName]]
  if {$old_net == "NULL" || [wire_shapes $net] ne [wire_shapes $old_net]} {
    lappend reroute $net
  } else {
    lappend held $net
  }
}
odb::dbDatabase_destroy $before_db

# Those nets are routed again with their rule; the others are held as fixed wires meanwhile
set_wire_type $held FIXED
global_route -start_incremental
foreach net $reroute {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "eco_trunks: [llength $reroute] of [llength $trunks] trunk nets changed by the round and routed again globally\
  with their rule, [llength $held] held"

source $::env(FLOW_DIR)/detail_route_settings.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunks_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_5_trunks_antennas.log
puts "eco_trunks: [set_wire_type $held ROUTED] held trunk wires released"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
