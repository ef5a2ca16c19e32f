# Route again the clock trunk nets that the ECO round changed, a flow step after each round
#
# The ECO stage's antenna rounds lift the trunks' non-default rule around each repair (GRT-0183 otherwise,
# flow/common.tcl with_nets_released). On bands_final the detailed route that followed in the same session
# left 60 trunk nets connected to only part of their pins, while the same nets before the ECO stage were
# whole. Here the rule stays in place for the global route too: with it lifted, the guides held room for
# single-width wires only, the detailed router took met1 and met2 where the double-width wire did not fit,
# and the trunk report on bands_final rose from 243 to 721 segments off met3 and met4. The global router
# keeps clock nets on met3 and met4 (flow/fastroute.tcl).
#
# Only the trunk nets whose wires or pins the round changed are routed again. This session takes their
# wires off, routes them again globally, and writes 5_route_trunks_input.odb; it writes nothing when no
# trunk net changed. flow/trunk_route.tcl and flow/detail_route.tcl then route them as the detailed route
# did: the changed trunk nets by themselves on met3 and met4 around the other trunk wires, then the block
# with every trunk wire held, writing 5_route.odb. In round 1 of the release run at commit 5352b0a, one
# trunk net lost its wire while the round routed and repaired antennas; routed again among the other nets
# with met1 to met4, as this step did then, it had two met1 segments that the trunk report counts as
# exceptions, and routed by itself on met3 and met4 in a trial on the same database, none.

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

# The trunk nets whose wires or pins the round changed (it held the others), found against the database
# the round started from
set before_file $::env(RESULTS_DIR)/5_route_before_eco.odb
if {![file isfile $before_file]} {
  utl::error FLW 887 "eco_trunks: $before_file is missing"
}
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $before_file
set before_block [[$before_db getChip] getBlock]
set reroute {}
foreach net $trunks {
  set old_net [$before_block findNet [$net getName]]
  if {$old_net == "NULL" || [wire_shapes $net] ne [wire_shapes $old_net]
      || [net_pin_places $net] ne [net_pin_places $old_net]} {
    lappend reroute $net
  }
}
odb::dbDatabase_destroy $before_db

# The trunk nets that the clock-trunk report finds off met3 and met4 or off the trunk rule in the round's
# input (scripts/report_clock_trunks.tcl, run by flow/flow.mk on 5_route_before_eco.odb) are routed again
# too: on run S the report found three met1 segments on net33357 after round 5, a net that the next round
# did not change and so would have kept them.
source $::env(FLOW_DIR)/eco_inputs.tcl
if {![info exists ::env(ECO_TRUNK_REPORT)]} {
  utl::error FLW 834 "eco_trunks: ECO_TRUNK_REPORT names no clock-trunk report of the round's input"
}
if {[catch {trunk_report_exceptions $::env(ECO_TRUNK_REPORT)} reported]} {
  utl::error FLW 835 "eco_trunks: $reported"
}
set local_reroute {}
foreach name $reported {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    puts "eco_trunks: $name of the clock-trunk report was replaced by the round; its new nets are routed again"
    continue
  }
  # A local trunk net loses its rule, or has lost it in an earlier round, and the detailed route joins its
  # pins as pin access (flow/detail_route_settings.tcl); a longer one is routed again by itself on met3 and
  # met4
  set local [expr {![llength [$net getBTerms]] && [pin_span $net] <= 5.0}]
  if {[lsearch -exact $trunks $net] < 0 && !($local && [$net getNonDefaultRule] == "NULL")} {
    utl::error FLW 836 "eco_trunks: $name of the clock-trunk report is no trunk net of this database"
  }
  if {$local} {
    $net setNonDefaultRule NULL
    lappend local_reroute $net
    puts "eco_trunks: $name is a local trunk net ([pin_span $net] um of pin span), routed again without its rule"
  } elseif {[lsearch -exact $reroute $net] < 0} {
    lappend reroute $net
  }
}
puts "eco_trunks: [llength $reported] trunk nets with exceptions in the round's input: [join $reported {, }]"
check_antennas -report_file $::env(REPORTS_DIR)/5_5_trunks_antennas.log
if {![llength $reroute] && ![llength $local_reroute]} {
  puts "eco_trunks: 0 of [llength $trunks] trunk nets changed by the round, 5_route.odb unchanged"
  exit
}

# Their wires are taken off and they are routed again globally, with their rule but for the local nets above
global_route -start_incremental
foreach net [concat $reroute $local_reroute] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "eco_trunks: [llength $reroute] of [llength $trunks] trunk nets changed by the round and routed again globally\
  with their rule: [join [lmap net $reroute {$net getName}] {, }]; [llength $local_reroute] local trunk nets without it"
orfs_write_db $::env(RESULTS_DIR)/5_route_trunks_input.odb
