# Clock trunk wires held in place while other nets are routed (flow/detail_route.tcl,
# flow/route_antennas.tcl, flow/eco.tcl, flow/eco_trunks.tcl)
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

# Return the half perimeter of the box around a net's instance pins, in um
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return 0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns [expr {$width + $height}]]
}

# Return the trunk nets that are routed by themselves on the trunk layers (flow/trunk_route.tcl): all but
# those whose instance pins lie within span um of each other and that have no port
proc long_trunk_nets {span} {
  set nets {}
  foreach net [trunk_nets] {
    if {[llength [$net getBTerms]] || [pin_span $net] > $span} {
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

# Return the steps of a wire of another database with its layers, vias, rules and pins found by name in
# this one, for the net given
proc copy_steps {steps net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set copied {}
  foreach step $steps {
    set args [lassign $step kind]
    switch -- $kind {
      path -
      junction {
        lassign $args first type rule
        if {$kind eq "path"} {
          set first [$tech findLayer [$first getName]]
        }
        if {$rule != "NULL"} {
          set layer [$tech findLayer [[$rule getLayer] getName]]
          set rule [[$net getNonDefaultRule] getLayerRule $layer]
          if {$rule == "NULL"} {
            utl::error FLW 893 "copy_steps: no rule on [$layer getName] for [$net getName]"
          }
        }
        lappend copied [list $kind $first $type $rule]
      }
      tech_via {
        lassign $args id via
        lappend copied [list tech_via $id [$tech findVia [$via getName]]]
      }
      via {
        lassign $args id via
        set block_via [$block findVia [$via getName]]
        if {$block_via == "NULL"} {
          utl::error FLW 893 "copy_steps: via [$via getName] of [$net getName] is not in the block"
        }
        lappend copied [list via $id $block_via]
      }
      iterm {
        set iterm [lindex $args 0]
        set inst [$block findInst [[$iterm getInst] getName]]
        if {$inst == "NULL"} {
          utl::error FLW 893 "copy_steps: instance [[$iterm getInst] getName] of [$net getName] is not in the block"
        }
        lappend copied [list iterm [$inst findITerm [[$iterm getMTerm] getName]]]
      }
      bterm {
        lappend copied [list bterm [$block findBTerm [[lindex $args 0] getName]]]
      }
      default {
        lappend copied $step
      }
    }
  }
  return $copied
}

# Give each trunk net of this block the wire of the net of the same name in the database file, with its
# paths FIXED, checked shape for shape; return the nets so held
proc hold_trunks_from {file} {
  if {![file isfile $file]} {
    utl::error FLW 894 "hold_trunks_from: $file is missing"
  }
  set other_db [odb::dbDatabase_create]
  odb::read_db $other_db $file
  set other_block [[$other_db getChip] getBlock]
  set held {}
  foreach net [trunk_nets] {
    set other_net [$other_block findNet [$net getName]]
    if {$other_net == "NULL" || [$other_net getWire] == "NULL"} {
      continue
    }
    write_wire $net [copy_steps [wire_steps [$other_net getWire]] $net] FIXED
    if {[wire_shapes $net] ne [wire_shapes $other_net]} {
      utl::error FLW 894 "hold_trunks_from: the wire of [$net getName] was not copied shape for shape"
    }
    lappend held $net
  }
  odb::dbDatabase_destroy $other_db
  return $held
}

# The detailed router reads each path of a wire in the database at its layer's width: it passes over the
# non-default rule that the path carries, so a trunk segment of 0.60 um on met3 that it did not draw in the
# same session counts as 0.30 um wide, centred on the same line. A neighbour can then stand 0.15 um closer
# than the spacing rule allows without a marker: in run I (commit 5352b0a) sign-off's routing check found
# 63 met3 spacing faults between trunk wires routed in one session and nets routed in another, and the
# router's own check, on the same database, none. A patch rectangle the router reads at its full size.
# So each held trunk wire gets, for the time of a detailed route, a patch over each segment wider than its
# layer's width (add_width_patches), and loses them again before the wire is released
# (remove_width_patches): the database written holds the same shapes as without them.

# Return the shapes of a net's wire that are wider than their layer's width, as layer name and box
proc wide_segments {net} {
  set tech [ord::get_db_tech]
  set wide {}
  foreach shape [wire_shapes $net] {
    lassign $shape x0 y0 x1 y1 name
    set layer [$tech findLayer $name]
    if {$layer == "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    if {min($x1 - $x0, $y1 - $y0) > [$layer getWidth]} {
      lappend wide [list $name $x0 $y0 $x1 $y1]
    }
  }
  return $wide
}

# Give each net's wire a patch over each segment wider than its layer's width, each in a path of its own
# with one point at the segment's lower left corner, of the type of the wire's first path; return the
# number of patches. The shapes before are kept for remove_width_patches.
proc add_width_patches {nets} {
  global width_patches
  set tech [ord::get_db_tech]
  set count 0
  foreach net $nets {
    set type [wire_type $net]
    if {$type == "NULL"} {
      continue
    }
    set wide [wide_segments $net]
    set steps [wire_steps [$net getWire]]
    foreach segment $wide {
      lassign $segment name x0 y0 x1 y1
      lappend steps [list path [$tech findLayer $name] $type NULL] [list point -1 $x0 $y0] \
        [list rect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    set shapes [wire_shapes $net]
    write_wire $net $steps $type
    dict set width_patches [$net getName] [dict create shapes $shapes patches $wide]
    incr count [llength $wide]
  }
  return $count
}

# Take off each net's patches of add_width_patches, and check that its wire then has the shapes it had
# before them; return the number of patches taken off
proc remove_width_patches {nets} {
  global width_patches
  set count 0
  foreach net $nets {
    set name [$net getName]
    if {![info exists width_patches] || ![dict exists $width_patches $name]} {
      utl::error FLW 897 "remove_width_patches: $name was given no patches"
    }
    set patches [dict get $width_patches $name patches]
    set steps [wire_steps [$net getWire]]
    set kept {}
    set removed 0
    for {set i 0} {$i < [llength $steps]} {incr i} {
      lassign [lrange $steps $i [expr {$i + 2}]] first second third
      if {[lindex $first 0] eq "path" && [lindex $first 3] == "NULL" && [lindex $second 0] eq "point"
          && [lindex $third 0] eq "rect" && [lrange $third 1 2] eq {0 0}} {
        lassign $second - - x0 y0
        lassign $third - - - dx dy
        set patch [list [[lindex $first 1] getName] $x0 $y0 [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
        set at [lsearch -exact $patches $patch]
        if {$at >= 0} {
          set patches [lreplace $patches $at $at]
          incr removed
          incr i 2
          continue
        }
      }
      lappend kept [lindex $steps $i]
    }
    if {[llength $patches]} {
      utl::error FLW 897 "remove_width_patches: [llength $patches] patches of $name not found, first\
        [lindex $patches 0]"
    }
    write_wire $net $kept [wire_type $net]
    if {[wire_shapes $net] ne [dict get $width_patches $name shapes]} {
      utl::error FLW 897 "remove_width_patches: the wire of $name has other shapes than before its patches"
    }
    dict unset width_patches $name
    incr count $removed
  }
  return $count
}

# Return the markers of a detailed-router report (detailed_route -output_drc or drt::check_drc
# -output_file), each as a list of its type, its layer, the sorted net names among its sources, its
# other sources and its box. Each marker is three lines: its type, its sources, its box and layer. A line
# that is not read stops the caller (FLW-0956), and so does a missing report.
proc router_markers {report} {
  if {![file isfile $report]} {
    utl::error FLW 956 "router_markers: the router wrote no report $report"
  }
  set channel [open $report]
  set text [string trimright [read $channel] "\n"]
  close $channel
  set markers {}
  if {$text eq ""} {
    return $markers
  }
  set lines [split $text "\n"]
  if {[llength $lines] % 3} {
    utl::error FLW 956 "router_markers: $report has [llength $lines] lines, not three for each marker"
  }
  for {set i 0} {$i < [llength $lines]} {incr i 3} {
    lassign [lrange $lines $i [expr {$i + 2}]] kind sources place
    if {![regexp {^\s*violation type: (.+)$} $kind - kind] || ![regexp {^\s*srcs:(.*)$} $sources - sources]
        || ![regexp {^\s*bbox = (.+) on Layer (\S+)\s*$} $place - box layer]} {
      utl::error FLW 956 "router_markers: line [expr {$i + 1}] of $report is not read: [lindex $lines $i]"
    }
    set nets {}
    set others {}
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      } else {
        lappend others $source
      }
    }
    lappend markers [list [string trim $kind] $layer [lsort -unique $nets] $others [string trim $box]]
  }
  return $markers
}
