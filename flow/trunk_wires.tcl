# Clock trunk wires held in place while the ECO round routes (flow/eco.tcl, flow/eco_trunks.tcl)
#
# The detailed router takes a net whose first wire path is of type FIXED for a fixed net: it routes no part
# of it again in any iteration, and routes the other nets around it. A trunk wire is held by writing it
# again, shape for shape, with its paths of type FIXED, and released by writing it again with type ROUTED.

# Return the nets of the block that carry a non-default rule: the clock trunks
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] != "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Return the sorted pins of a net, each with its instance's location and orientation
proc net_pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend places [list PIN [$bterm getName]]
  }
  return [lsort $places]
}

# Return the sorted shapes of a net's wire: box and layer, or box and via name
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via == "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name]
    }
  }
  return [lsort $shapes]
}

# Return the offsets of each patch rectangle of a wire from its wire data, in their order: the decoder's
# getRect returns them through references, which Tcl cannot read. A patch is opcode 14 (WOP_RECT of the
# wire codec) holding the first offset, followed by three operands.
proc wire_rects {wire} {
  set rects {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      if {$i + 3 >= $count} {
        utl::error FLW 889 "wire_rects: a patch of [[$wire getNet] getName] lacks its operands"
      }
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}

# Return a wire as a list of its steps: paths with layer, type and rule, points, vias, patches and pins
proc wire_steps {wire} {
  set steps {}
  set rects [wire_rects $wire]
  set rect_count 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set step [list path [$decoder getLayer] [$decoder getWireType] NULL]
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          lset step 3 [$decoder getRule]
        }
        lappend steps $step
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set step [list junction [$decoder getJunctionValue] [$decoder getWireType] NULL]
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          lset step 3 [$decoder getRule]
        }
        lappend steps $step
      } \
      $::odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $::odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[lindex $rects $rect_count]]
        incr rect_count
      } \
      $::odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } \
      default {
        utl::error FLW 889 "wire_steps: opcode $op in the wire of [[$wire getNet] getName] is not read"
      }
  }
  if {$rect_count != [llength $rects]} {
    utl::error FLW 889 "wire_steps: [[$wire getNet] getName] has [llength $rects] patches in its data,\
      $rect_count decoded"
  }
  return $steps
}

# Write a net's wire again from its steps with every path of the given type (FIXED or ROUTED)
proc write_wire {net steps type} {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach step $steps {
    set args [lassign $step kind]
    switch -- $kind {
      path {
        lassign $args layer - rule
        if {$rule == "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction {
        lassign $args junction - rule
        if {$rule == "NULL"} {
          $encoder newPath [dict get $junctions $junction] $type
        } else {
          $encoder newPath [dict get $junctions $junction] $type $rule
        }
      }
      point {
        lassign $args id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args id via
        dict set junctions $id [$encoder addTechVia $via]
      }
      via {
        lassign $args id via
        dict set junctions $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm [lindex $args 0]
      }
      bterm {
        $encoder addBTerm [lindex $args 0]
      }
    }
  }
  $encoder end
}

# Write the wire of each net again with paths of the given type, and check it shape for shape
proc set_wire_type {nets type} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set shapes [wire_shapes $net]
    write_wire $net [wire_steps $wire] $type
    if {[wire_shapes $net] ne $shapes} {
      utl::error FLW 888 "set_wire_type: the wire of [$net getName] changed when written as $type"
    }
    incr count
  }
  return $count
}

# Return the type of the first path of a net's wire, or NULL without a wire
proc wire_type {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return NULL
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  $decoder next
  return [$decoder getWireType]
}
