# Detailed route of the block around the clock trunks of flow/trunk_route.tcl, a flow step
#
# The trunk wires of 5_2_trunks.odb are copied into the global-route database as fixed wires
# (flow/trunk_wires.tcl): the detailed router routes no part of them again and routes every other net,
# the local trunk nets among them, around them. Once routed, the trunk wires are written again as routed
# wires, so that later steps may route them again where their pins change. While held, they carry width
# patches (flow/trunk_wires.tcl), since the router reads a path of a wire at its layer's width. The antenna repair follows in
# sessions of their own (flow/route_antennas.tcl): in a trial that released repaired trunk nets within the
# session, the router's next call left them without a wire, as if it kept a net that it first read as
# fixed for fixed in later calls of the session.
#
# Each antenna round runs this step again on its repaired database (DETAIL_ROUTE_INPUT, with the trunk
# wires of DETAIL_ROUTE_TRUNKS and the router's report DETAIL_ROUTE_DRC), and so does each ECO round whose
# trunk nets changed (flow/eco_trunks.tcl, with DETAIL_ROUTE_SDC and DETAIL_ROUTE_OUTPUT 5_route.sdc and
# 5_route.odb). Unless set, the step reads 5_1_grt.sdc and writes 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set input [env_or DETAIL_ROUTE_INPUT 5_1_grt.odb]
set trunk_file [env_or DETAIL_ROUTE_TRUNKS 5_2_trunks.odb]
set drc_report $::env(REPORTS_DIR)/[env_or DETAIL_ROUTE_DRC 5_route_drc.rpt]
set sdc [env_or DETAIL_ROUTE_SDC 5_1_grt.sdc]
set output [env_or DETAIL_ROUTE_OUTPUT 5_2_route.odb]

load_design $input $sdc
if {![grt::have_routes]} {
  utl::error FLW 896 "detail_route: $input holds no global route"
}
source $::env(FLOW_DIR)/detail_route_settings.tcl
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/trunk_wires.tcl
set held [hold_trunks_from $::env(RESULTS_DIR)/$trunk_file]
puts "detail_route: $input, [llength $held] of [llength [trunk_nets]] trunk wires copied from $trunk_file and held,\
  [add_width_patches $held] width patches added"

detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
puts "detail_route: [remove_width_patches $held] width patches removed,\
  [set_wire_type $held ROUTED] held trunk wires released"

if {![design_is_routed -verbose]} {
  utl::error FLW 896 "detail_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$output
