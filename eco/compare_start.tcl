# Start cells in a patched database

foreach variable {COMPARE_START COMPARE_RESULT} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    utl::error FLW 950 "compare_start: $variable names no file"
  }
}

# Read a database file; return its block
proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set start [read_block $::env(COMPARE_START)]
set result [read_block $::env(COMPARE_RESULT)]

# Describe an instance as name, master and place in microns
proc describe {inst} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [format "%s %s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Compare every start cell but the fillers with the cell of its name
set fillers 0
set kept 0
set moved {}
set resized {}
set removed {}
foreach inst [$start getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  set other [$result findInst [$inst getName]]
  if {$other == "NULL"} {
    lappend removed [describe $inst]
    continue
  }
  incr kept
  if {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
    lappend moved "[describe $inst] to [describe $other]"
  }
  if {[[$other getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend resized "[describe $inst] to [[$other getMaster] getName]"
  }
}

# Count the cells that the start lacks, fillers aside
set added {}
set result_fillers 0
foreach inst [$result getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr result_fillers
  } elseif {[$start findInst [$inst getName]] == "NULL"} {
    lappend added [describe $inst]
  }
}

# Count the signal nets whose wire has other shapes (flow/trunk_wires.tcl wire_shapes)
source [file join [file dirname [file normalize [info script]]] .. flow trunk_wires.tcl]
set rewired 0
set rewired_trunks 0
set new_nets 0
set gone_nets 0
foreach net [$result getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set other [$start findNet [$net getName]]
  if {$other == "NULL"} {
    incr new_nets
  } elseif {[wire_shapes $net] ne [wire_shapes $other]} {
    incr rewired
    set rule [expr {[$net getNonDefaultRule] == "NULL" ? "" : ", a trunk net"}]
    if {$rule ne ""} {
      incr rewired_trunks
    }
    puts "compare_start: rewired [$net getName]$rule"
  }
}
foreach net [$start getNets] {
  if {![$net isSpecial] && [$result findNet [$net getName]] == "NULL"} {
    incr gone_nets
  }
}

puts "compare_start: start $::env(COMPARE_START), result $::env(COMPARE_RESULT)"
foreach {label items} [list moved $moved resized $resized removed $removed added $added] {
  foreach item $items {
    puts "compare_start: $label $item"
  }
}
puts "compare_start: [expr {$kept + [llength $removed]}] start cells and $fillers fillers; $kept kept, [llength $moved]\
  moved, [llength $resized] resized, [llength $removed] removed; [llength $added] added; $result_fillers fillers in the result"
puts "compare_start: signal nets: $rewired with another wire ($rewired_trunks trunk nets), $new_nets new,\
  $gone_nets removed"
# Write the added, resized and moved cells with their boxes in microns, for the picture of eco/eco_image.py
if {[info exists ::env(COMPARE_LIST)]} {
  set listing [open $::env(COMPARE_LIST) w]
  foreach inst [$result getInsts] {
    set other [$start findInst [$inst getName]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    } elseif {$other == "NULL"} {
      set kind added
    } elseif {[[$other getMaster] getName] ne [[$inst getMaster] getName]} {
      set kind resized
    } elseif {[$other getLocation] ne [$inst getLocation]} {
      set kind moved
    } else {
      continue
    }
    set dbu [$result getDbUnitsPerMicron]
    set box [$inst getBBox]
    puts $listing [format "%s %s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  close $listing
  puts "compare_start: cell list written to $::env(COMPARE_LIST)"
}

if {[llength $moved]} {
  utl::error FLW 951 "compare_start: [llength $moved] start cells moved, first [lindex $moved 0]"
}
