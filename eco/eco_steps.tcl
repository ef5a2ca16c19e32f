# ECO steps on a routed database

# Return the sorted pins of a net, as instance/pin names and port names
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record every cell's master, place and orientation, and every signal net's pins
proc eco_record {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

# Return whether an instance is a flip-flop: a clock pin and a Q output, not a macro
proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] != "NULL" && \
    ([$master findMTerm Q] != "NULL" || [$master findMTerm Q_N] != "NULL")}]
}

# Return whether a master is a non-inverting buffer or delay cell
proc eco_is_buffer {master} {
  return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [$master getName]]
}

# Return whether a master is an antenna diode
proc eco_is_diode {master} {
  return [string match *__diode_* [$master getName]]
}

# Return the pin or port that drives a net: an instance terminal, a port, or NULL
proc eco_net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Follow a net back through buffers; return {driver nets}: the first driver that is no buffer (an
# instance terminal, a port or NULL) and the nets passed, the given one first
proc eco_trace_back {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_net_source $net]
    if {$driver == "NULL" || [$driver getObjectType] != $::odb::dbITermObj \
        || ![eco_is_buffer [[$driver getInst] getMaster]]} {
      return [list $driver $nets]
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input == "NULL"} {
      return [list NULL $nets]
    }
    set net $input
    lappend nets $net
  }
  utl::error FLW 930 "eco_trace_back: more than 64 buffers in a row ahead of [[lindex $nets 0] getName]"
}

# Return the nets of a buffer tree: the driver's net and every net behind its buffers
proc eco_buffer_tree {net} {
  set tree {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![eco_is_buffer [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $tree
}

# Return whether a net has a load that is not an antenna diode nor in the dead set, or a port
proc eco_net_live {net dead} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![eco_is_diode [$inst getMaster]] && ![dict exists $dead [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Return the dead cells, as a dict of name and instance, that follow from the given nets: a cell whose every
# output net has no live load. Registers, macros, clock gates and cells kept from repair never die.
proc eco_dead_cells {nets} {
  set dead [dict create]
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[eco_net_live $net $dead]} {
      continue
    }
    set driver [eco_net_source $net]
    if {$driver == "NULL" || [$driver getObjectType] != $::odb::dbITermObj} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $dead [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE" \
        || [$master findMTerm CLK] != "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [eco_net_live [$iterm getNet] $dead]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    dict set dead [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $dead
}

# Remove the dead cells, the antenna diodes on their output nets, and the nets left without pins; return
# {cells diodes nets} as lists of {name master x y} for the cells and names for the nets
proc eco_sweep {dead} {
  set cells {}
  set outputs {}
  dict for {name inst} $dead {
    lassign [$inst getLocation] x y
    lappend cells [list $name [[$inst getMaster] getName] [um $x] [um $y]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
  }
  dict for {name inst} $dead {
    odb::dbInst_destroy $inst
  }
  set diodes {}
  set nets {}
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[eco_is_diode [$inst getMaster]]} {
        lassign [$inst getLocation] x y
        lappend diodes [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      lappend nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return [list $cells $diodes $nets]
}

# Return the free site nearest a point for a cell of the given width, keeping a site clear beside tie cells
# The detailed placer pads tie cells by a site (flow/place_settings.tcl), and a new cell placed against a
# locked one would leave it no legal place.
proc eco_collect_occupied {} {
  collect_occupied
  set pad [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [$inst isPlaced]} {
      lassign [inst_box $inst] x0 y0 x1 y1
      dict lappend ::occupied [format %.3f $y0] [list [expr {$x0 - $pad}] [expr {$x1 + $pad}]]
    }
  }
}

# Place an instance on the free site nearest a point, first within 20 um, then within 100 um
proc eco_place_near {inst x y} {
  set width [um [[$inst getMaster] getWidth]]
  foreach reach {20 100} {
    set site [nearest_free_site $x $y $width $reach]
    if {$site != ""} {
      break
    }
  }
  if {$site == ""} {
    utl::error FLW 931 "eco_place_near: no free site for [$inst getName] within 100 um of ($x, $y)"
  }
  lassign $site site_x site_y orient
  $inst setOrient $orient
  $inst setLocation [dbu $site_x] [dbu $site_y]
  $inst setPlacementStatus PLACED
  dict lappend ::occupied [format %.3f $site_y] [list $site_x [expr {$site_x + $width}]]
  return [list $site_x $site_y]
}

# Legalize the new and resized cells with every other start cell locked, and check the placement; stop if a
# start cell moved. Return the number of new or resized cells that the legalizer moved.
proc eco_legalize {before} {
  set block [ord::get_db_block]
  set before_cells [dict get $before cells]
  set locked [dict create]
  set free [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      continue
    }
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
      dict set locked $name [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    } else {
      dict set free $name [$inst getLocation]
    }
  }
  set status [catch {detailed_placement} message]
  dict for {name item} $locked {
    lassign $item inst placement
    $inst setPlacementStatus $placement
  }
  if {$status} {
    utl::error FLW 932 "eco_legalize: legalization with [dict size $locked] start cells locked failed: $message"
  }

  # The check runs without the tie cells' padding, as in flow/eco.tcl: tie cells at the SRAM mask pins sit
  # closer than the padding to the fixed address drivers since placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

  dict for {name item} $locked {
    set inst [lindex $item 0]
    lassign [dict get $before_cells $name] - location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      utl::error FLW 933 "eco_legalize: start cell $name moved from $location to [$inst getLocation]"
    }
  }
  set moved 0
  dict for {name location} $free {
    if {[[$block findInst $name] getLocation] ne $location} {
      incr moved
    }
  }
  return $moved
}

# Remove the wires of every net whose pins changed or that touches a new, resized or moved cell; return the
# names of the nets without a wire now, new nets included
proc eco_remove_changed_wires {before} {
  set block [ord::get_db_block]
  set before_cells [dict get $before cells]
  set before_nets [dict get $before nets]
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed_cells $name 1
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $name
  }
  return $nets
}

# Count the markers of a detailed-route report
proc eco_count_markers {report} {
  if {![file isfile $report]} {
    utl::error FLW 934 "eco_count_markers: the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Route the nets without a wire: the incremental global route that global_route -start_incremental opened,
# then one detailed route with the trunk wires held under width patches (flow/trunk_wires.tcl), as the repair
# round of flow/eco.tcl routes. The router runs once in the session: held wires written again between
# router calls lost a trunk wire in an earlier run. Return the number of markers that the router left.
proc eco_route {drc_report} {
  global_route -end_incremental -allow_congestion
  source $::env(FLOW_DIR)/detail_route_settings.tcl
  source $::env(FLOW_DIR)/trunk_wires.tcl
  set held {}
  foreach net [trunk_nets] {
    if {[$net getWire] != "NULL"} {
      lappend held $net
    }
  }
  set_wire_type $held FIXED
  puts "eco_route: [llength $held] trunk wires held, [expr {[llength [trunk_nets]] - [llength $held]}] trunk nets\
    to route, [add_width_patches $held] width patches added"
  detailed_route -output_drc $drc_report -verbose 1
  puts "eco_route: [remove_width_patches $held] width patches removed,\
    [set_wire_type $held ROUTED] held trunk wires released"
  if {![design_is_routed -verbose]} {
    utl::error FLW 935 "eco_route: the design has unrouted nets after the route"
  }
  return [eco_count_markers $drc_report]
}
