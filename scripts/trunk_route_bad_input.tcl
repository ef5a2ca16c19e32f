# Bad input for the marker guard of flow/trunk_route.tcl: a copy of a global-route database with met3 and
# met4 blocked 10 um around the first clkbuf_16 that drives a trunk net routed by that step, so that the
# trunk route cannot reach that driver's pins.
#   SOURCE_ODB=.../5_1_grt.odb BAD_ODB=.../other_variant/5_1_grt.odb \
#     openroad -no_init -threads 1 -exit scripts/trunk_route_bad_input.tcl
# flow/trunk_route.tcl is then run on BAD_ODB as the flow's "run" target of that variant, and must stop
# with FLW-0895 (runs/route/trunk_route.rst).
set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow trunk_wires.tcl]

foreach name {SOURCE_ODB BAD_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trunk_route_bad_input: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set driver ""
foreach net [long_trunk_nets 5.0] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
      set driver [$iterm getInst]
      break
    }
  }
  if {$driver ne ""} {
    break
  }
}
if {$driver eq ""} {
  puts "trunk_route_bad_input: FAIL no clkbuf_16 drives a trunk net"
  exit 1
}
set box [$driver getBBox]
set margin [ord::microns_to_dbu 10]
foreach layer {met3 met4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $margin}] \
    [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
puts "trunk_route_bad_input: met3 and met4 blocked 10 um around [$driver getName]"
write_db $::env(BAD_ODB)
