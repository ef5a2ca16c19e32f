# Detailed route of the clock trunks by themselves on met3 and met4, a flow step ahead of the detailed route
#
# The detailed router, given met1 to met4, leaves a trunk's met3 wire short of a pin and runs on met1 or met2
# to it, or takes met2 for the vertical step from a met3 trunk down to a pin some rows away: after the
# detailed route of Release 1.6 the trunk report listed 233 such segments. Here every signal net but the
# trunks is removed from a copy of the global-route database, and the trunks are routed with met3 as the
# lowest routing layer, so that the router reaches each pin by a via stack alone. flow/detail_route.tcl
# then copies these wires into the block, held as fixed wires, and routes the other nets around them.
#
# Trunk nets without a port whose pins lie in a box of at most trunk_local_span um of half perimeter, most
# of them the two-pin nets inside the delay chains of clock_balance.tcl (flow/trunk_cells.tcl puts each
# cell's output pin 1.11 um or less from the next one's input pin), are left to the detailed route with
# the other nets: routed here on met3 at double width and spacing, the via stacks of two such pins cannot
# stand that close, and a trial with them still had 243 router markers on met3 after 31 iterations.
#
# The database written, 5_2_trunks.odb, is not a layout of the block: it holds only the trunk wires.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/trunk_wires.tcl

set trunk_local_span 8.0

read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/place_settings.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Keep the supply nets and the trunks routed here
set kept [long_trunk_nets $trunk_local_span]
set local_count [expr {[llength [trunk_nets]] - [llength $kept]}]
if {![llength $kept]} {
  utl::error FLW 895 "trunk_route: no trunk net to route"
}
set kept_names [dict create]
foreach net $kept {
  dict set kept_names [$net getName] 1
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $kept_names [$net getName]]} {
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk_route: [llength $kept] trunk nets routed here, $local_count local trunk nets left to the detailed\
  route, $removed other signal nets removed"

source $::env(FLOW_DIR)/detail_route_settings.tcl
set_routing_layers -signal met3-met4 -clock met3-met4
set drc_report $::env(REPORTS_DIR)/5_2_trunks_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

# A marker left here would be held into the block as a fault that no later route can repair
if {![file isfile $drc_report]} {
  utl::error FLW 895 "trunk_route: the router wrote no report $drc_report"
}
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers} {
  utl::error FLW 895 "trunk_route: $markers router markers left on the trunks, see $drc_report"
}
set unrouted [lmap net $kept {expr {[$net getWire] == "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
  utl::error FLW 895 "trunk_route: [llength $unrouted] trunk nets without a wire, first [lindex $unrouted 0]"
}
write_db $::env(RESULTS_DIR)/5_2_trunks.odb
