# Antenna repair after the detailed route, one round of up to five (ANTENNA_ROUNDS in flow/flow.mk), a
# flow step
#
# A round with no antenna violation writes nothing, and 5_2_route.odb stays as it is. Otherwise the repair
# places its diodes and the repaired database is written as 5_2_route_repaired.odb, with no wire on the
# trunk nets that got a diode or whose cells moved. The round goes on in two sessions of their own, as the
# detailed route did: flow/trunk_route.tcl routes those trunk nets by themselves on met3 and met4 around the
# other trunk wires, and flow/detail_route.tcl holds all trunk wires and routes the nets that the repair
# changed, writing 5_2_route.odb. In a trial where the router routed the repaired trunk nets among the
# others with met1 to met4, the six trunk nets that the first round gave diodes held 90 of the trunk
# report's 93 exceptions.
#
# Each ECO round's antenna rounds run the same step on 5_route.odb (ROUTE_ANTENNAS_INPUT, with
# ROUTE_ANTENNAS_SDC 5_route.sdc and ROUTE_ANTENNAS_OUTPUT 5_route_repaired.odb); ANTENNA_ROUND names the
# round in the report's file name.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set round $::env(ANTENNA_ROUND)
set input [env_or ROUTE_ANTENNAS_INPUT 5_2_route.odb]
set repaired $::env(RESULTS_DIR)/[env_or ROUTE_ANTENNAS_OUTPUT 5_2_route_repaired.odb]
file delete $repaired
load_design $input [env_or ROUTE_ANTENNAS_SDC 5_1_grt.sdc]
source $::env(FLOW_DIR)/detail_route_settings.tcl
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/[file rootname $input]_antennas_$round.log
if {![check_antennas -report_file $report]} {
  puts "route_antennas: round $round, no antenna violation, $input unchanged"
  exit
}

source $::env(FLOW_DIR)/trunk_wires.tcl
set pins [dict create]
foreach net [trunk_nets] {
  dict set pins [$net getName] [net_pin_places $net]
}

repair_antennas

# The repair may have removed the wire of a net that it gave a diode already
set changed 0
foreach net [trunk_nets] {
  if {[dict exists $pins [$net getName]] && [net_pin_places $net] eq [dict get $pins [$net getName]]} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route_antennas: trunk net [$net getName] changed by the antenna repair, to be routed again"
  incr changed
}
puts "route_antennas: round $round, $changed trunk nets changed by the repair"
orfs_write_db $repaired
