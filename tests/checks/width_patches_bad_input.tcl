# Bad inputs for the guards of remove_width_patches (flow/trunk_wires.tcl), which must stop a flow step with
# FLW-0897 when a held trunk wire comes back from the router other than it went in
#   CHECK_ODB=DB openroad -no_init -threads 1 -exit tests/checks/width_patches_bad_input.tcl
# On the first routed trunk net of DB with at least two wide segments, two cases:
#   patch_lost     the wire written again without its last patch
#   segment_moved  its first wide segment moved up by one met3 pitch, patches kept
# Each case must raise FLW-0897 (its message, printed by the logger just above, says which guard stopped it);
# nothing is written.
set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $script_dir]] flow trunk_wires.tcl]

proc fail {message} {
  puts "width_patches_bad_input: FAIL $message"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  fail "CHECK_ODB is not set or not a file"
}
read_db $::env(CHECK_ODB)
set net ""
foreach candidate [trunk_nets] {
  if {[$candidate getWire] != "NULL" && [llength [wide_segments $candidate]] >= 2} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  fail "no routed trunk net with two wide segments in $::env(CHECK_ODB)"
}
set original [wire_steps [$net getWire]]
set type [wire_type $net]

proc expect_error {case} {
  global net
  if {![catch {remove_width_patches [list $net]} message]} {
    fail "$case: remove_width_patches passed"
  }
  if {![string match "*FLW-0897*" $message]} {
    fail "$case: remove_width_patches stopped with another error: $message"
  }
  puts "width_patches_bad_input: $case on [$net getName]: stopped with $message"
}

# patch_lost
add_width_patches [list $net]
set steps [wire_steps [$net getWire]]
write_wire $net [lrange $steps 0 end-3] $type
expect_error patch_lost

# segment_moved: the first point_ext pair of a wide path moved up by one pitch
write_wire $net $original $type
dict unset ::width_patches [$net getName]
add_width_patches [list $net]
set steps [wire_steps [$net getWire]]
set pitch [[[ord::get_db_tech] findLayer met3] getPitch]
set moved 0
for {set i 0} {$i < [llength $steps] - 2} {incr i} {
  lassign [lrange $steps $i [expr {$i + 2}]] first second third
  if {[lindex $first 0] eq "path" && [lindex $first 3] != "NULL" && [lindex $second 0] eq "point_ext"
      && [lindex $third 0] eq "point_ext" && [lindex $second 3] == [lindex $third 3]} {
    lset steps [expr {$i + 1}] 3 [expr {[lindex $second 3] + $pitch}]
    lset steps [expr {$i + 2}] 3 [expr {[lindex $third 3] + $pitch}]
    set moved 1
    break
  }
}
if {!$moved} {
  fail "segment_moved: no horizontal wide path of two points in [$net getName]"
}
write_wire $net $steps $type
expect_error segment_moved
puts "width_patches_bad_input: PASS, both cases stopped with FLW-0897"
