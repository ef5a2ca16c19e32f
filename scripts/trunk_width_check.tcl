# The detailed router's own check of a routed database with each trunk wire at its full width
#
# The router reads a wire path in the database at its layer's width and passes over the non-default rule
# that the path carries, so by itself its check takes a 0.60 um trunk segment for 0.30 um wide. Here every
# trunk wire gets the width patches that the flow gives held trunk wires while the router runs
# (add_width_patches in flow/trunk_wires.tcl), the router's check runs over the whole block, and every
# marker between a trunk net and another net is a fault. The patches are taken off again at the end,
# which also exercises remove_width_patches; nothing is written.
#   CHECK_ODB=DB [CHECK_REPORT=FILE] openroad -no_init -threads 4 -exit scripts/trunk_width_check.tcl
set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow trunk_wires.tcl]

proc fail {message} {
  puts "trunk_width_check: FAIL $message"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  fail "CHECK_ODB is not set or not a file"
}
set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ? $::env(CHECK_REPORT) :
                  "[file rootname $::env(CHECK_ODB)]_trunk_width.rpt"}]
file delete $report
read_db $::env(CHECK_ODB)
set trunks [lmap net [trunk_nets] {expr {[$net getWire] == "NULL" ? [continue] : $net}}]
if {![llength $trunks]} {
  fail "$::env(CHECK_ODB) has no routed trunk net"
}
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set patches [add_width_patches $trunks]
drt::check_drc -output_file $report
if {![file isfile $report]} {
  fail "the router's check wrote no report $report"
}

# The markers of the report (router_markers in flow/trunk_wires.tcl stops on a line it does not read)
set markers 0
set faults {}
foreach marker [router_markers $report] {
  lassign $marker kind layer nets others place
  incr markers
  if {[llength $nets] < 2} {
    continue
  }
  set trunk [lmap name $nets {expr {[dict exists $trunk_names $name] ? $name : [continue]}}]
  if {[llength $trunk]} {
    lappend faults [list $kind $layer [join $nets " and "] "bbox = $place on Layer $layer"]
  }
}
puts "trunk_width_check: removed [remove_width_patches $trunks] of $patches width patches"
puts "trunk_width_check: $::env(CHECK_ODB), [llength $trunks] routed trunk nets, $patches width patches,\
  $markers router markers, [llength $faults] between a trunk net and another net"
set by_layer [dict create]
foreach fault $faults {
  dict incr by_layer "[lindex $fault 0] on [lindex $fault 1]"
}
dict for {key count} $by_layer {
  puts "trunk_width_check:   $count $key"
}
foreach fault [lrange $faults 0 9] {
  puts "trunk_width_check:   [join $fault {, }]"
}
if {[llength $faults]} {
  fail "[llength $faults] markers between a trunk net and another net, see $report"
}
puts "trunk_width_check: PASS"
