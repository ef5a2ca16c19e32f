# Constraint and supply check of the placed baq_rc

set script_path [file normalize [info script]]
set project_dir [file dirname [file dirname $script_path]]
set build_dir [file join $project_dir build]

# Modes and the views that a mode's session reads (the slow corner of flow/config.mk)
set modes {func shift}
set library_corner ss_100C_1v60
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set listed_count 10

set failures 0

# Report one result; a failure makes the check fail
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "check_placed: PASS %-18s %s" $name $detail]
  } else {
    puts [format "check_placed: FAIL %-18s %s" $name $detail]
    incr failures
  }
}

proc stop {message} {
  puts "check_placed: FAIL $message"
  exit 1
}

# Return a count with its noun, singular or plural
proc count_of {count singular plural} {
  return "$count [expr {$count == 1 ? $singular : $plural}]"
}

# Return the first few items of a list, and how many were left out
proc first_items {items} {
  global listed_count
  set text [join [lrange $items 0 [expr {$listed_count - 1}]] ", "]
  if {[llength $items] > $listed_count} {
    append text " and [expr {[llength $items] - $listed_count}] more"
  }
  return $text
}

# Read the placed database (CHECK_ODB) and the folder of the constraints (CHECK_CONSTRAINTS, by default
# constraints/), which holds baq_rc_MODE.sdc for each mode
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  stop "inputs: CHECK_ODB is not set or names no file"
}
set odb_file [file normalize $::env(CHECK_ODB)]
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints_dir [file normalize $::env(CHECK_CONSTRAINTS)]
} else {
  set constraints_dir [file join $project_dir constraints]
}

# Judge one mode in a session of its own, since OpenSTA holds the constraints of one mode at a time
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  set sdc_file [file join $constraints_dir baq_rc_$mode.sdc]
  if {![file isfile $sdc_file]} {
    stop "$mode: no constraints $sdc_file"
  }

  # Read the views of the slow corner and the database
  set libraries [list [file join $build_dir grade sky130_fd_sc_hd__${library_corner}.lib]]
  foreach sram $srams {
    lappend libraries [file join $build_dir flow lib ${sram}__${library_corner}.lib]
  }
  foreach library $libraries {
    if {![file isfile $library]} {
      stop "$mode: no Liberty view $library (make grade flow-lib)"
    }
    read_liberty $library
  }
  read_db $odb_file

  # Read the constraints as sign-off does, with the test controls held, and keep every message
  # OpenSTA warns about a name that matches nothing and goes on, so any message while the file is read
  # is a fault here.
  set ::env(CONSTRAINTS_DIR) $constraints_dir
  unset -nocomplain ::env(TEST_CONTROLS) ::env(SIGNOFF_CORNER)
  puts "check_placed: $mode: reading $sdc_file"
  if {[catch {tee -quiet -variable messages [list read_sdc $sdc_file]} error]} {
    stop "sdc_objects       $mode: read_sdc stopped: $error"
  }
  set message_lines {}
  foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
      lappend message_lines [string trim $line]
    }
  }
  result [expr {![llength $message_lines]}] sdc_objects \
    "$mode: [count_of [llength $message_lines] message messages] while reading [file tail $sdc_file][expr {[llength $message_lines] ? ": [join $message_lines {; }]" : ""}]"

  # Find the constraints' gaps with OpenSTA's own check, one kind at a time
  set block [ord::get_db_block]
  set unstitched 0
  foreach {flag name singular plural} {
    -no_input_delay input_delays "input port without an input delay" "input ports without an input delay"
    -no_output_delay output_delays "output port without an output delay" "output ports without an output delay"
    -no_clock register_clocks "register clock pin that no clock reaches" "register clock pins that no clock reaches"
    -unconstrained_endpoints endpoints "unconstrained endpoint" "unconstrained endpoints"
  } {
    tee -quiet -variable report [list check_setup -verbose $flag]
    set count 0
    set items {}
    set unread {}
    foreach line [split $report \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
        continue
      }
      if {[regexp {^  (\S+)$} $line -> item]} {
        lappend items $item
        continue
      }
      lappend unread $line
    }
    if {[llength $unread] || [llength $items] != $count} {
      result 0 $name "$mode: check_setup $flag gave [llength $unread] lines that were not read, [llength $items] items for a count of $count: [first_items $unread]"
      continue
    }

    # Leave out the scan data pins that have no net yet
    # The flow stitches the chains in the resize step after global placement (flow/scan_stitch.tcl), so on
    # the placed database each scan flop's SCD pin is open and has no arrival.
    if {$flag eq "-unconstrained_endpoints"} {
      set judged {}
      foreach item $items {
        if {[regexp {^(.+)/SCD$} $item -> instance_name]} {
          set inst [$block findInst [string map {\[ \\\[ \] \\\]} $instance_name]]
          if {$inst != "NULL" && [[$inst getMaster] findMTerm SCE] != "NULL" && [[$inst findITerm SCD] getNet] == "NULL"} {
            incr unstitched
            continue
          }
        }
        lappend judged $item
      }
      set items $judged
    }
    result [expr {![llength $items]}] $name \
      "$mode: [count_of [llength $items] $singular $plural][expr {[llength $items] ? ": [first_items $items]" : ""}]"
  }
  puts "check_placed: $mode: $unstitched scan data pins on no net yet, not judged (chains are stitched after global placement)"
  exit [expr {$failures ? 1 : 0}]
}

puts "check_placed: $odb_file with the constraints in $constraints_dir"
read_db $odb_file
set block [ord::get_db_block]

# Supply pins: each on a supply net of its own kind
# The flow joins the supply pins of the cells that placement inserts, and of the cells kept from repair,
# with global_connect after the clock tree (flow/cts_finish.tcl, flow/detail_route_settings.tcl). Such a
# cell has all its supply pins open here. A macro, or a cell with some supply pins on their nets and one
# open, has lost a connection that global_connect had made.
set faults {}
set pending {}
set pin_count 0
foreach inst [$block getInsts] {
  set joined 0
  set open {}
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr pin_count
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net == "NULL"} {
      lappend open $pin
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "$pin on [$net getName], a [string tolower [$net getSigType]] net"
    } else {
      incr joined
    }
  }
  if {![llength $open]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    foreach pin $open {
      lappend faults "$pin of a macro on no net"
    }
  } elseif {$joined} {
    foreach pin $open {
      lappend faults "$pin on no net, while the cell's other supply pins are joined"
    }
  } else {
    lappend pending $inst
  }
}

# Join the open cells as the flow will, with the block's connection rules and dont-touch released, and
# require that every one of their supply pins then reaches a supply net
set kept {}
foreach inst $pending {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
if {[llength $pending]} {
  global_connect
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach inst $pending {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] joined by no connection rule of the block"
    }
  }
}
result [expr {$pin_count > 0 && ![llength $faults]}] supply_pins \
  "$pin_count supply pins, [count_of [llength $pending] cell cells] not joined yet ([llength $kept] of them dont-touch), [count_of [llength $faults] fault faults][expr {[llength $faults] ? ": [first_items $faults]" : ""}]"

# Judge the constraints of each mode in a session of its own
foreach mode $modes {
  set ::env(CHECK_MODE) $mode
  if {[catch {exec openroad -no_init -threads 1 -exit $script_path >@ stdout 2>@ stderr}]} {
    result 0 constraints "$mode: failed or did not run, as printed above"
  }
}
unset ::env(CHECK_MODE)

# Verdict
if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: every check passed"
