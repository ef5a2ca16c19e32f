# Local trunk net detour for the clock-trunk report's own test

# Read the routed database
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set net [$block findNet $::env(BAD_NET)]
if {$net == "NULL" || [$net getWire] == "NULL"} {
  utl::error FLW 898 "report_clock_trunks_test: $::env(BAD_NET) is no routed net of $::env(SOURCE_ODB)"
}

# Add a met1 segment of 25 um to the net, from the first pin of the net
set box [[lindex [$net getITerms] 0] getBBox]
set x [$box xMin]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer met1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 25]}] $y
$encoder end
puts "report_clock_trunks_test: met1 segment of 25 um added to local trunk net [$net getName] at\
  ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y]) um"

# Write the copy
write_db $::env(BAD_ODB)
