# The router's check of the routed block with every trunk wire at its full width, a flow step after the
# last ECO round (flow/flow.mk, flow-route-clean)
#
# The route steps of the flow (flow/detail_route.tcl, flow/eco.tcl) end after their last router iteration
# whatever markers are left, and the router's own check reads a trunk wire that it did not draw in the same
# session at its layer's width. Here every trunk wire gets its width patches (flow/trunk_wires.tcl), the
# router's check runs over the whole block, and its markers are written to REPORTS_DIR/ROUTE_CHECK_REPORT.
# Every net that a marker between two nets names, other than a trunk net, is listed in
# RESULTS_DIR/ROUTE_CHECK_NETS for flow/route_clean.tcl to route again; the list is empty when there is no
# such marker. The step stops with FLW-0957 on a marker between trunk nets only, which a new route of the
# other nets cannot clear, and, with ROUTE_CHECK_FINAL set to 1, on any marker between two nets.
# ROUTE_CHECK_INPUT names the database (5_route.odb unless set); nothing is written to it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/trunk_wires.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set input [env_or ROUTE_CHECK_INPUT 5_route.odb]
set report $::env(REPORTS_DIR)/$::env(ROUTE_CHECK_REPORT)
set net_file $::env(RESULTS_DIR)/$::env(ROUTE_CHECK_NETS)
set final [expr {[env_or ROUTE_CHECK_FINAL 0] == 1}]
file delete $report $net_file

load_design $input 5_route.sdc
set trunks [lmap net [trunk_nets] {expr {[$net getWire] == "NULL" ? [continue] : $net}}]
if {![llength $trunks]} {
  utl::error FLW 957 "route_check: $input has no routed trunk net"
}
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set patches [add_width_patches $trunks]
drt::check_drc -output_file $report
set markers [router_markers $report]
remove_width_patches $trunks

# A marker between two nets (a short or a spacing fault) is cleared by routing again the nets of it that are
# not trunk nets. The other markers, each on one net or on a net and a cell or macro, are counted by type and
# left as they are.
set reroute [dict create]
set pairs 0
set trunk_only {}
set others_by_type [dict create]
foreach marker $markers {
  lassign $marker kind layer nets others box
  if {[llength $nets] < 2} {
    dict incr others_by_type "$kind on $layer"
    continue
  }
  incr pairs
  set free [lmap name $nets {expr {[dict exists $trunk_names $name] ? [continue] : $name}}]
  foreach name $free {
    dict set reroute $name 1
  }
  if {![llength $free]} {
    lappend trunk_only $marker
  }
  puts "route_check: $kind on $layer at $box: [join [concat $nets $others] {, }]"
}
set channel [open $net_file w]
foreach name [lsort [dict keys $reroute]] {
  puts $channel $name
}
close $channel
puts "route_check: $input, [llength $trunks] routed trunk nets with $patches width patches,\
  [llength $markers] router markers, $pairs between two nets, [dict size $reroute] nets to route again"
dict for {key count} $others_by_type {
  puts "route_check:   $count $key on one net or a net and a cell, not acted on"
}

if {[llength $trunk_only]} {
  utl::error FLW 957 "route_check: [llength $trunk_only] markers between trunk nets only, first\
    [lindex $trunk_only 0], see $report"
}
if {$final && $pairs} {
  utl::error FLW 957 "route_check: $pairs router markers between two nets left in $input, see $report"
}
