# Bad input for the route check and clean-up step (flow/route_check.tcl, flow/route_clean.tcl): a copy of
# a routed database in which one signal net gets a piece of met3 wire beside a trunk wire, 0.15 um from
# the trunk wire's edge, where the spacing rule wants 0.30 um. The trunk segment is 0.60 um wide, so the
# piece is 0.30 um from the segment's centre line, and the router's check finds the fault only with the
# trunk wire at its full width.
#   SOURCE_ODB=.../5_route.odb BAD_ODB=.../other_variant/5_route.odb BAD_NET_FILE=FILE \
#     openroad -no_init -threads 1 -exit scripts/route_check_bad_input.tcl
# make route-clean-test then runs flow/route_check.tcl with ROUTE_CHECK_FINAL=1 on the copy, which must
# stop with FLW-0957 on a marker between the two nets, and the flow's clean-up step, which must route the
# net again and pass. The net's and the trunk net's names are written to BAD_NET_FILE.
set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow trunk_wires.tcl]

proc fail {message} {
  puts "route_check_bad_input: FAIL $message"
  exit 1
}

foreach name {SOURCE_ODB BAD_ODB BAD_NET_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met3 [$tech findLayer met3]

# The first horizontal met3 trunk segment of 10 um or more, in the order of the block's nets
set segment ""
foreach net [trunk_nets] {
  foreach shape [wide_segments $net] {
    lassign $shape name x0 y0 x1 y1
    if {$name eq "met3" && $x1 - $x0 >= [ord::microns_to_dbu 10] && $y1 - $y0 == [ord::microns_to_dbu 0.60]} {
      set segment [list $net $x0 $y0 $x1 $y1]
      break
    }
  }
  if {$segment ne ""} {
    break
  }
}
if {$segment eq ""} {
  fail "no horizontal met3 trunk segment of 10 um in $::env(SOURCE_ODB)"
}
lassign $segment trunk x0 y0 x1 y1

# The routed two-pin signal net whose first pin lies nearest the segment's middle
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]
set victim ""
set best 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] != "NULL" || [$net getWire] == "NULL"
      || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  set box [[lindex [$net getITerms] 0] getBBox]
  set distance [expr {abs([$box xCenter] - $middle_x) + abs([$box yCenter] - $middle_y)}]
  if {$victim eq "" || $distance < $best} {
    set victim $net
    set best $distance
  }
}
if {$victim eq ""} {
  fail "no routed two-pin signal net in $::env(SOURCE_ODB)"
}

# A 2 um piece on the victim's wire, its lower edge 0.15 um above the segment's upper edge
set half_width [expr {[$met3 getWidth] / 2}]
set piece_y [expr {$y1 + [ord::microns_to_dbu 0.15] + $half_width}]
set piece_x0 [expr {$middle_x - [ord::microns_to_dbu 1]}]
set piece_x1 [expr {$middle_x + [ord::microns_to_dbu 1]}]
set steps [wire_steps [$victim getWire]]
lappend steps [list path $met3 ROUTED NULL] [list point -1 $piece_x0 $piece_y] [list point -1 $piece_x1 $piece_y]
write_wire $victim $steps ROUTED
write_db $::env(BAD_ODB)
set channel [open $::env(BAD_NET_FILE) w]
puts $channel "[$victim getName] [$trunk getName]"
close $channel
puts [format "route_check_bad_input: %s got a met3 piece from (%.3f, %.3f) to (%.3f, %.3f) um, 0.15 um above\
  the met3 segment of %s from (%.3f, %.3f) to (%.3f, %.3f) um" [$victim getName] \
  [ord::dbu_to_microns $piece_x0] [ord::dbu_to_microns $piece_y] [ord::dbu_to_microns $piece_x1] \
  [ord::dbu_to_microns $piece_y] [$trunk getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
