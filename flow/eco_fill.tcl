# Fill and supply connections at the end of each ECO round, a flow step
#
# flow/eco.tcl takes the fillers out for its repair, and the round's antenna repair (flow/route_antennas.tcl)
# does not run on a database with fillers (DPL-0036), so they go back in here, once the round's routes and
# antenna rounds are done. The supply pins of the fillers and of the cells kept from repair are then joined.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/place_settings.tcl
set block [ord::get_db_block]

filler_placement $::env(FILL_CELLS)
# global_connect skips every cell marked dont-touch (ODB-0383); each is released for the call
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
# The check runs without the tie cells' padding, as in flow/eco.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
if {![design_is_routed -verbose]} {
  utl::error FLW 898 "eco_fill: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
