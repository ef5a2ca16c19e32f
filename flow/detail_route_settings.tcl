# Detailed routing settings

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# Put the trunk rule back where the global router dropped it
# The global router takes a net's rule off when the net cannot pass a crowded routing cell (GRT-0273).
# The detailed router then routes the trunk at double width and spacing within or near its guides.
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule == "NULL"} {
  utl::error FLW 870 "detail_route_settings: no clock_trunk rule in the database"
}
# A local trunk net (no port, pins within 5 um of half perimeter, flow/trunk_route.tcl) that lost its rule
# keeps it off: its whole route is pin access in the trunk report, and at double spacing the router could
# not reach the next cell's pin 1.1 um away directly. On run S net33357, from a delay buffer to the clkbuf_16
# abutting it, took a met1 loop 1.4 um past the load pin, three exceptions in the trunk report, and the same
# loop again when routed by itself in round 6 with its rule.
#
# A net that drives a register's clock pin is a clock leaf and keeps the default rule, as the tree's leaves
# do, also where it drives a buffer too: an ECO round's leaf buffer for far registers (flow/eco.tcl) hangs
# on such a net. With the trunk rule its route to the register pins would run on met3 and met4 at double
# spacing beside the trunk wires around it.
source $::env(FLOW_DIR)/trunk_wires.tcl
set local_span 5.0
set restored 0
set trunks 0
set local_free 0
set leaf_free 0
foreach port {clk_core hclk} {
  foreach item [clock_tree_nets $port] {
    lassign $item net parity level kind
    if {$kind != "trunk"} {
      continue
    }
    if {[drives_register_clock $net]} {
      incr leaf_free
      continue
    }
    incr trunks
    if {[$net getNonDefaultRule] == "NULL" && ![llength [$net getBTerms]] && [pin_span $net] <= $local_span} {
      incr local_free
      continue
    }
    if {[$net getNonDefaultRule] == "NULL"} {
      $net setNonDefaultRule $rule
      puts "detail_route_settings: clock_trunk rule put back on [$net getName]"
      incr restored
    }
  }
}
puts "detail_route_settings: $trunks trunk nets, rule put back on $restored, $local_free local trunk nets without it,\
  $leaf_free clock leaves with a buffer on the default rule"

# Take the placement blockages along the SRAM edges off again (global_route_settings.tcl)
# They kept cells out of the routing cells at the SRAM edges during global routing and its repairs. Left in
# place, they also keep filler cells out of the gaps between the fixed address drivers in those strips and
# the taps beside them, which cuts a driver's n-well off from every tap: LVS found VDD in two pieces at
# addr_driver_u_tw_addr1_0236/VPB on the first routed layout. Only the keep-out's blockage stays.
set block [ord::get_db_block]
set keepout [lmap value [keepout_box] {dbu $value}]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == $keepout} {
    continue
  }
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "detail_route_settings: $removed placement blockages along the SRAM edges removed, [llength [$block getBlockages]] left"

# Join the supply pins of cells kept from repair
# global_connect skips every cell marked dont-touch (ODB-0383): the address drivers and their predrivers,
# and the reset delay cells. Their supply pins stayed on no net, and sign-off's grid check found 1,432 such
# pins on bands_final. Each is released for the call and marked again after it.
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
puts "detail_route_settings: supply pins of [llength $kept] dont-touch cells joined"

# Let the antenna repair after detailed routing accept the overflow at SRAM pins, and reach the nets kept
# from repair (common.tcl with_nets_released)
# Its incremental global routes otherwise stop with GRT-0232 (see antenna_repair.tcl).
if {[info commands ::grt_repair_antennas] == ""} {
  rename ::repair_antennas ::grt_repair_antennas
  proc ::repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [with_nets_released [list ::grt_repair_antennas {*}$args]]
  }
}
