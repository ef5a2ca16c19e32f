# Route again the nets that the router's check names (flow/route_check.tcl), a flow step after the last ECO
# round (flow/flow.mk, flow-route-clean)
#
# The input is 5_route.odb, kept as 5_route_before_clean.odb, and the list RESULTS_DIR/ROUTE_CLEAN_NETS.
# The wires of the listed nets are taken off and the nets are routed again, globally and then in detail,
# with every trunk wire held at its full width as in flow/detail_route.tcl; no cell moves. 5_route.odb is
# written again, and flow/route_check.tcl then checks it whole. No antenna round follows here, so the step
# stops (FLW-0958) when a net that it routed breaks the antenna rule, and when the list names a trunk net or
# a net that the block does not have.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_route.odb 5_route.sdc
write_db $::env(RESULTS_DIR)/5_route_before_clean.odb
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set net_file $::env(RESULTS_DIR)/$::env(ROUTE_CLEAN_NETS)
if {![file isfile $net_file]} {
  utl::error FLW 958 "route_clean: $net_file is missing"
}
set channel [open $net_file]
set names [lsort -unique [split [string trim [read $channel]]]]
close $channel
if {![llength $names]} {
  utl::error FLW 958 "route_clean: $net_file names no net"
}

global_route -start_incremental
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 958 "route_clean: $name of $net_file is no net of the block"
  }
  if {[$net getNonDefaultRule] != "NULL"} {
    utl::error FLW 958 "route_clean: $name of $net_file is a trunk net"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $net
}
global_route -end_incremental -allow_congestion
source $::env(FLOW_DIR)/detail_route_settings.tcl
puts "route_clean: wires of [llength $nets] nets removed and routed again globally: [join $names {, }]"

# Every trunk wire is held as a fixed wire at its full width while the router runs (flow/trunk_wires.tcl)
source $::env(FLOW_DIR)/trunk_wires.tcl
set held [lmap net [trunk_nets] {expr {[$net getWire] == "NULL" ? [continue] : $net}}]
if {[llength $held] != [llength [trunk_nets]]} {
  utl::error FLW 958 "route_clean: [expr {[llength [trunk_nets]] - [llength $held]}] trunk nets have no wire"
}
set_wire_type $held FIXED
puts "route_clean: [llength $held] trunk wires held, [add_width_patches $held] width patches added"
detailed_route -output_drc $::env(REPORTS_DIR)/5_8_route_clean_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_clean: [remove_width_patches $held] width patches removed,\
  [set_wire_type $held ROUTED] held trunk wires released"
if {![design_is_routed -verbose]} {
  utl::error FLW 958 "route_clean: the design has unrouted nets"
}

set broken {}
foreach net $nets {
  if {[check_antennas -net [$net getName]]} {
    lappend broken [$net getName]
  }
}
if {[llength $broken]} {
  utl::error FLW 958 "route_clean: [llength $broken] nets routed here break the antenna rule: [join $broken {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
