# Clock tree queries

# Return whether a master is a plain buffer or inverter, which a clock tree is built from, or a clock delay
# buffer, which clock_balance.tcl puts ahead of early branches
proc is_tree_cell {master} {
  return [regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf4s\d+)_\d+$} [$master getName]]
}

# Return whether a master is one that clock_balance.tcl uses for delay: the clock delay buffers and the
# clock buffers clkbuf_1 and clkbuf_4, which the tree builder (clkbuf_16 only) does not use
proc is_delay_cell {master} {
  return [regexp {__(clkdlybuf4s\d+_\d+|clkbuf_1|clkbuf_4)$} [$master getName]]
}

# Return whether a master inverts
proc is_inverter {master} {
  return [regexp {__(inv|clkinv)_\d+$} [$master getName]]
}

# Return the output net of a buffer or inverter
proc tree_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return whether an instance pin is a register's clock pin: the CLK input of a standard cell that is neither
# a clock gate nor a cell of the tree
proc is_register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] \
    && [$master findMTerm GCLK] == "NULL" && ![is_tree_cell $master]}]
}

# Return whether a net drives a register's clock pin
proc drives_register_clock {net} {
  foreach iterm [$net getITerms] {
    if {[is_register_clock_pin $iterm]} {
      return 1
    }
  }
  return 0
}

# Walk the tree below a net through buffers and inverters. Return a list of {net parity level kind},
# where parity counts the inverters passed, level the buffers from the start and kind is trunk for a net
# that drives another buffer or inverter, leaf otherwise.
proc tree_nets {start} {
  set found {}
  set queue [list [list $start 0 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity level
    set queue [lrange $queue 1 end]
    set kind leaf
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || ![is_tree_cell $master]} {
        continue
      }
      set output [tree_cell_output $inst]
      if {$output == "NULL"} {
        continue
      }
      set kind trunk
      lappend queue [list $output [expr {($parity + [is_inverter $master]) % 2}] [expr {$level + 1}]]
    }
    lappend found [list $net $parity $level $kind]
  }
  return $found
}

# Return the nets that clock gates drive below a net, found through buffers and inverters
proc gated_clock_nets {start} {
  set gated {}
  foreach item [tree_nets $start] {
    foreach iterm [[lindex $item 0] getITerms] {
      set inst [$iterm getInst]
      set gclk [$inst findITerm GCLK]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" && $gclk != "NULL" && [$gclk getNet] != "NULL"} {
        lappend gated [$gclk getNet]
      }
    }
  }
  return $gated
}

# Return every tree net of a clock port, the gated subtrees included
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set roots [list [[$block findBTerm $port] getNet]]
  set all {}
  while {[llength $roots]} {
    set root [lindex $roots 0]
    set roots [lrange $roots 1 end]
    lappend all {*}[tree_nets $root]
    lappend roots {*}[gated_clock_nets $root]
  }
  return $all
}
