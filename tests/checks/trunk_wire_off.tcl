# Bad input for the check of flow/trunk_route.tcl in a session of its own: a copy of a routed database with
# the wire of one trunk net (NET) taken off, as an ECO round's trunk step gets it, so that the trunk route
# routes that net again by itself.
#   SOURCE_ODB=DB NET=NAME BAD_ODB=.../other_variant/5_route_trunks_input.odb \
#     openroad -no_init -threads 1 -exit tests/checks/trunk_wire_off.tcl
foreach name {SOURCE_ODB NET BAD_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trunk_wire_off: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(SOURCE_ODB)
set net [[ord::get_db_block] findNet $::env(NET)]
if {$net == "NULL" || [$net getNonDefaultRule] == "NULL" || [$net getWire] == "NULL"} {
  puts "trunk_wire_off: FAIL $::env(NET) is no routed net with a non-default rule in $::env(SOURCE_ODB)"
  exit 1
}
odb::dbWire_destroy [$net getWire]
write_db $::env(BAD_ODB)
puts "trunk_wire_off: wire of $::env(NET) taken off, written to $::env(BAD_ODB)"
