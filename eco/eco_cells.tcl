# Cells that the ECO added to and removed from its start database

foreach name {CHECK_ODB ECO_START_ODB ECO_CELLS} {
  if {![info exists ::env($name)]} {
    puts "eco_cells: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_ODB) $::env(ECO_START_ODB)] {
  if {![file isfile $file]} {
    puts "eco_cells: $file is missing"
    exit 1
  }
}

# Read both databases; fillers are placed again by every round, so they are left out
proc placed_cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set dbu [$block getDefUnits]
    dict set cells [$inst getName] [list [$master getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}
set final [placed_cells $::env(CHECK_ODB)]
set start [placed_cells $::env(ECO_START_ODB)]

# Write one line per added, removed, resized or moved cell
set out [open $::env(ECO_CELLS) w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name cell} $final {
  if {![dict exists $start $name]} {
    set kind added
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $cell 0]} {
    set kind resized
  } elseif {[lrange [dict get $start $name] 1 2] ne [lrange $cell 1 2]} {
    set kind moved
  } else {
    continue
  }
  dict incr counts $kind
  puts $out "$kind $name $cell"
}
dict for {name cell} $start {
  if {![dict exists $final $name]} {
    dict incr counts removed
    puts $out "removed $name $cell"
  }
}
close $out
puts "eco_cells: [dict size $start] start cells, [dict size $final] final cells (fillers left out):\
  [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized,\
  [dict get $counts moved] moved; written to $::env(ECO_CELLS)"
