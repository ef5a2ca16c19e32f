# Antenna repair after the detailed route, one round in each session, a flow step run three times
# (ANTENNA_ROUNDS in flow/flow.mk, as many as MAX_REPAIR_ANTENNAS_ITER_DRT gives the ECO rounds)
#
# A round with no antenna violation leaves 5_2_route.odb as it is. Otherwise the trunk wires are held as
# fixed wires (flow/trunk_wires.tcl), the repair places its diodes, a held trunk net that gets a diode is
# released without its wire, and the detailed router routes what the repair changed. The router's first
# call in the session comes after the release, since it keeps a net that it first read as fixed for fixed
# in later calls (flow/detail_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

set round $::env(ANTENNA_ROUND)
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/detail_route_settings.tcl
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/5_2_route_antennas_$round.log
if {![check_antennas -report_file $report]} {
  puts "route_antennas: round $round, no antenna violation, 5_2_route.odb unchanged"
  exit
}

source $::env(FLOW_DIR)/trunk_wires.tcl
set held {}
set held_pins [dict create]
foreach net [trunk_nets] {
  if {[$net getWire] != "NULL"} {
    lappend held $net
    dict set held_pins [$net getName] [net_pin_places $net]
  }
}
set_wire_type $held FIXED

repair_antennas

# The repair may have removed the wire of a net that it gave a diode already
set kept {}
foreach net $held {
  if {[net_pin_places $net] eq [dict get $held_pins [$net getName]]} {
    lappend kept $net
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route_antennas: trunk net [$net getName] changed by the antenna repair, routed again"
}
set held $kept

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_antennas_${round}_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_antennas: round $round, [set_wire_type $held ROUTED] held trunk wires released"
check_antennas -report_file $report
if {![design_is_routed -verbose]} {
  utl::error FLW 897 "route_antennas: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
