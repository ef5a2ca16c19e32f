# Start cell moved in a patched database
#   SOURCE_ODB=DB BAD_ODB=OUT openroad -no_init -threads 1 -exit tests/checks/eco_moved_cell.tcl
# eco/compare_start.tcl must stop with FLW-0951 on OUT against the start database, naming the register.

foreach variable {SOURCE_ODB BAD_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "eco_moved_cell: FAIL $variable is not set"
    exit 1
  }
}
read_db $::env(SOURCE_ODB)

# Move one register of the patch a site to the east
set inst [[ord::get_db_block] findInst {u_tables.drop_count\[3\]$_DFF_PN0_}]
if {$inst == "NULL"} {
  puts "eco_moved_cell: FAIL no register u_tables.drop_count\[3\] in $::env(SOURCE_ODB)"
  exit 1
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}] $y
write_db $::env(BAD_ODB)
puts "eco_moved_cell: [$inst getName] moved from ($x, $y) to ([join [$inst getLocation] {, }]) in $::env(BAD_ODB)"
