# Clock gates of the transform engines

# Each engine's gate must clock at least this share of the engine's registers. The rest are the few that
# restart the engine and report its end, which run on the free clock.
set engines {u_fwd u_inv}
set gate_master_pattern {sky130_fd_sc_hd__sdlclkp_*}
set clock_port clk_core
set test_port test_mode
set min_gated_share 0.95

set failures 0

proc result {ok message} {
  global failures
  if {$ok} {
    puts "check_clock_gates: PASS $message"
  } else {
    puts "check_clock_gates: FAIL $message"
    incr failures
  }
}

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "check_clock_gates: FAIL CHECK_ODB is not set or names no file"
  exit 1
}
set odb_file [file normalize $::env(CHECK_ODB)]
puts "check_clock_gates: $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Return the output pin of an instance that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return 0 for a buffer, 1 for an inverter and -1 for any other master
proc buffer_kind {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {$inputs eq "A" && $outputs eq "X"} {
    return 0
  }
  if {$inputs eq "A" && $outputs eq "Y"} {
    return 1
  }
  return -1
}

# Follow a net back through buffers and inverters; return {source inversions}, where source is a port name,
# a pin INSTANCE/PIN of another cell, or an empty string for an undriven net
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set kind [buffer_kind [$inst getMaster]]
    if {$kind < 0 || [[$inst findITerm A] getNet] == "NULL"} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    incr inversions $kind
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inversions]
}

# Return whether an instance is a register: a flop or latch with a clock pin and no gated clock output
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm GCLK] != "NULL"} {
    return 0
  }
  return [expr {[$master findMTerm CLK] != "NULL" || [$master findMTerm CLK_N] != "NULL"}]
}

# Return the clock pins that a net reaches through buffers and inverters, as {iterm inversions}
proc clock_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getId] 1]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [buffer_kind [$inst getMaster]]
      if {$kind >= 0} {
        set output [[$inst findITerm [expr {$kind ? "Y" : "X"}]] getNet]
        if {$output != "NULL" && ![dict exists $seen [$output getId]]} {
          dict set seen [$output getId] 1
          lappend queue [list $output [expr {$inversions + $kind}]]
        }
        continue
      }
      lappend loads [list $iterm $inversions]
    }
  }
  return $loads
}

# Find the gates and the registers of each engine
foreach engine $engines {
  set gates {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match "$engine.*" [$inst getName]]} {
      continue
    }
    if {[string match $gate_master_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[is_register $inst]} {
      lappend registers $inst
    }
  }
  if {[llength $gates] != 1} {
    result 0 "$engine has [llength $gates] clock gates of $gate_master_pattern, one expected"
    continue
  }
  set gate [lindex $gates 0]
  set gate_name [$gate getName]

  # Check the gate's clock, test enable and enable
  set pins [dict create]
  foreach pin_name {CLK SCE GATE GCLK} {
    set iterm [$gate findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      result 0 "$engine: $gate_name has no net on $pin_name"
      dict set pins $pin_name NULL
    } else {
      dict set pins $pin_name [$iterm getNet]
    }
  }
  if {[dict get $pins CLK] != "NULL"} {
    lassign [net_source [dict get $pins CLK]] source inversions
    result [expr {$source eq $clock_port && $inversions % 2 == 0}] \
      "$engine: $gate_name/CLK is driven from $source[expr {$inversions % 2 ? ", inverted" : ""}]"
  }
  if {[dict get $pins SCE] != "NULL"} {
    lassign [net_source [dict get $pins SCE]] source inversions
    result [expr {$source eq $test_port && $inversions % 2 == 0}] \
      "$engine: $gate_name/SCE (test enable) is driven from $source[expr {$inversions % 2 ? ", inverted" : ""}]"
  }
  if {[dict get $pins GATE] != "NULL"} {
    lassign [net_source [dict get $pins GATE]] source inversions
    set tied [expr {$source eq ""}]
    if {[regexp {^(.*)/[^/]+$} $source -> driver_name]} {
      set driver_inst [$block findInst $driver_name]
      set tied [expr {$driver_inst != "NULL" && [string match *__conb_* [[$driver_inst getMaster] getName]]}]
    }
    result [expr {!$tied}] "$engine: $gate_name/GATE (enable) is driven from [expr {$source eq "" ? "nothing" : $source}]"
  }

  # Count the registers below the gated clock
  set gated [dict create]
  set foreign {}
  set inverted 0
  if {[dict get $pins GCLK] != "NULL"} {
    foreach load [clock_loads [dict get $pins GCLK]] {
      lassign $load iterm inversions
      set inst [$iterm getInst]
      # An antenna diode that the router put on the gated clock is a load of the net, not a clocked pin
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {![is_register $inst] || [[$iterm getMTerm] getName] ni {CLK CLK_N}} {
        lappend foreign "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      if {$inversions % 2} {
        incr inverted
      }
      if {[string match "$engine.*" [$inst getName]]} {
        dict set gated [$inst getName] 1
      } else {
        lappend foreign [$inst getName]
      }
    }
  }
  set ungated {}
  foreach inst $registers {
    if {![dict exists $gated [$inst getName]]} {
      lappend ungated [$inst getName]
    }
  }
  set count [dict size $gated]
  set total [llength $registers]
  set share [expr {$total ? double($count) / $total : 0.0}]
  puts [format "check_clock_gates: %s: %s drives %d of the engine's %d registers (%.1f%%)" \
    $engine $gate_name $count $total [expr {100.0 * $share}]]
  puts "check_clock_gates: $engine: [llength $ungated] registers on the free clock:\
    [join [lrange $ungated 0 9] {, }][expr {[llength $ungated] > 10 ? ", ..." : ""}]"
  result [expr {$count > 0 && $share >= $min_gated_share}] \
    [format "%s: gated share %.1f%% (at least %.0f%%)" $engine [expr {100.0 * $share}] [expr {100.0 * $min_gated_share}]]
  result [expr {![llength $foreign]}] [string trimright "$engine: [llength $foreign] pins outside the engine on its\
    gated clock [join [lrange $foreign 0 4] {, }]"]
  result [expr {!$inverted}] "$engine: $inverted registers on an inverted gated clock"
}

if {$failures} {
  puts "check_clock_gates: FAIL $failures faults in $odb_file"
  exit 1
}
puts "check_clock_gates: PASS both engines gated, test enables on $test_port"
exit 0
