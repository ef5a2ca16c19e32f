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
# The same step serves each antenna round after the detailed route (flow/route_antennas.tcl): there the
# input is the repaired database, in which the trunk nets that got a diode have lost their wires; the
# trunk wires still in place are held as fixed wires, and only the trunk nets without a wire are routed.
# TRUNK_ROUTE_INPUT and TRUNK_ROUTE_OUTPUT name the databases (5_1_grt.odb and 5_2_trunks.odb unless set).
# The database written is not a layout of the block: it holds only the trunk wires.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/trunk_wires.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set input [env_or TRUNK_ROUTE_INPUT 5_1_grt.odb]
set output [env_or TRUNK_ROUTE_OUTPUT 5_2_trunks.odb]
set drc_report $::env(REPORTS_DIR)/[file rootname $output]_drc.rpt
file delete $drc_report

# A local net's route is then no longer than the 5 um that the trunk report takes for pin access
# (scripts/report_clock_trunks.tcl). With 8 um, three two-pin nets of 6.5 to 7.6 um had a met1 or met2
# segment of over 5 um in a trial route.
set trunk_local_span 5.0

read_db $::env(RESULTS_DIR)/$input
source $::env(FLOW_DIR)/place_settings.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Keep the supply nets, the trunk wires in place, and the trunk nets to route here: those without a wire
# that are not local
set trunks [trunk_nets]
set long_names [dict create]
foreach net [long_trunk_nets $trunk_local_span] {
  dict set long_names [$net getName] 1
}
set held {}
set routed {}
set local_count 0
foreach net $trunks {
  if {[$net getWire] != "NULL"} {
    lappend held $net
  } elseif {[dict exists $long_names [$net getName]]} {
    lappend routed $net
  } else {
    odb::dbNet_destroy $net
    incr local_count
  }
}
set trunk_names [dict create]
foreach net [concat $held $routed] {
  dict set trunk_names [$net getName] 1
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk_route: $input, [llength $routed] trunk nets routed here, [llength $held] trunk wires held,\
  $local_count local trunk nets without a wire left to the detailed route, $removed other signal nets removed"
if {![llength $routed]} {
  if {![llength $held]} {
    utl::error FLW 895 "trunk_route: $input has no trunk net"
  }
  puts "trunk_route: no trunk net to route, $output holds the trunk wires of $input"
  write_db $::env(RESULTS_DIR)/$output
  exit
}

source $::env(FLOW_DIR)/detail_route_settings.tcl
set_wire_type $held FIXED
puts "trunk_route: [add_width_patches $held] width patches on the held trunk wires"
set_routing_layers -signal met3-met4 -clock met3-met4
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
set unrouted [lmap net $routed {expr {[$net getWire] == "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
  utl::error FLW 895 "trunk_route: [llength $unrouted] trunk nets without a wire, first [lindex $unrouted 0]"
}

remove_width_patches $held
set_wire_type $held ROUTED
write_db $::env(RESULTS_DIR)/$output

# The router's report at the end of its iterations can leave out a marker that its check of the finished
# wires finds, and that check finds it only in a session of its own. So the written wires are checked in a
# new session (scripts/trunk_width_check.tcl, every trunk wire at its full width), and a marker between two
# trunk nets there stops the step as well.
set check_report [file rootname $drc_report]_check.rpt
set check_script [file join [file dirname $::env(FLOW_DIR)] scripts trunk_width_check.tcl]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
if {[catch {exec env CHECK_ODB=$::env(RESULTS_DIR)/$output CHECK_REPORT=$check_report $openroad -no_init \
      -threads [env_or NUM_CORES 4] -exit $check_script 2>@1} check_log]} {
  puts $check_log
  utl::error FLW 895 "trunk_route: the router's check of $output in a session of its own found markers between\
    two trunk nets or could not run, see $check_report"
}
puts [join [lsearch -all -inline [split $check_log "\n"] "trunk_width_check: *"] "\n"]
