# Floorplan and scan check of baq_rc

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
source [file join $project_dir flow scan_common.tcl]

# Floorplan and scan targets
set target_utilization 44.0
set utilization_tolerance 0.5
set target_aspect 1.4
set aspect_tolerance 0.01
set keepout_width_fraction 0.20
set keepout_height_fraction 0.25
set chain_max 600
set chains_by_clock {clk_core 15 hclk 1}
set macro_channel_min 90.0
set read_register_reach 50.0
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set lowest_keepout_layer met4
set pin_edges {in_* west out_* east * south}

set failures 0

# Report one result; a failure makes the check fail
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "check_floorplan: PASS %-22s %s" $name $detail]
  } else {
    puts [format "check_floorplan: FAIL %-22s %s" $name $detail]
    incr failures
  }
}

# Convert database units and boxes to microns
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Return whether two boxes {x0 y0 x1 y1} overlap with a non-zero area
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Read the placed database (CHECK_ODB), the flow settings (CHECK_CONFIG) and the synthesized netlist
# (CHECK_NETLIST, by default 1_2_yosys.v beside the database, where the flow keeps every stage of a run).
# CHECK_STAGE=floorplan judges a floorplan database (2_floorplan.odb), and CHECK_STAGE=global_place the
# database of global placement (3_3_place_gp.odb), as continuous integration makes them: the scan chains
# are stitched in the resize step after global placement, so that item is then printed as not judged, while
# the settings for them (chain count and length) are still held to the targets.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {"" floorplan global_place}} {
  puts "check_floorplan: FAIL inputs                 CHECK_STAGE '$stage' is none of floorplan and global_place"
  exit 1
}
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: FAIL inputs                 $name is not set or names no file"
    exit 1
  }
}
set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
if {[info exists ::env(CHECK_NETLIST)]} {
  set netlist_file $::env(CHECK_NETLIST)
} else {
  set netlist_file [file join [file dirname $odb_file] 1_2_yosys.v]
}
puts "check_floorplan: $odb_file against $config_file"
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# Read the flow settings, resolving the folder of the configuration
set settings [dict create FLOW_DIR [file dirname [file normalize $config_file]]]
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] && $name ne "FLOW_DIR"} {
    dict for {known known_value} $settings {
      set value [string map [list "\$($known)" $known_value] $value]
    }
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

# Settings against the targets
result [expr {[setting CORE_UTILIZATION_TARGET] == $target_utilization}] settings_utilization \
  "CORE_UTILIZATION_TARGET [setting CORE_UTILIZATION_TARGET], target $target_utilization"
result [expr {[setting CORE_ASPECT] == $target_aspect}] settings_aspect \
  "CORE_ASPECT [setting CORE_ASPECT], target $target_aspect"
result [expr {[setting KEEPOUT_WIDTH_FRACTION] == $keepout_width_fraction && \
  [setting KEEPOUT_HEIGHT_FRACTION] == $keepout_height_fraction}] settings_keepout \
  "KEEPOUT_WIDTH_FRACTION [setting KEEPOUT_WIDTH_FRACTION], KEEPOUT_HEIGHT_FRACTION [setting KEEPOUT_HEIGHT_FRACTION]"
result [expr {[setting SCAN_CHAIN_MAX] ne "" && [setting SCAN_CHAIN_MAX] <= $chain_max && \
  [setting SCAN_CHAINS_CORE] == [dict get $chains_by_clock clk_core] && \
  [setting SCAN_CHAINS_HCLK] == [dict get $chains_by_clock hclk]}] settings_scan \
  "SCAN_CHAIN_MAX [setting SCAN_CHAIN_MAX], SCAN_CHAINS_CORE [setting SCAN_CHAINS_CORE], SCAN_CHAINS_HCLK [setting SCAN_CHAINS_HCLK]"
result [expr {[setting MIN_ROUTING_LAYER] eq [lindex $signal_layers 0] && \
  [setting MAX_ROUTING_LAYER] eq [lindex $signal_layers 1] && \
  [setting MIN_CLK_ROUTING_LAYER] eq [lindex $clock_layers 0]}] settings_layers \
  "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], MIN_CLK_ROUTING_LAYER [setting MIN_CLK_ROUTING_LAYER]"

# Global routing layers in the flow's global routing script
set fastroute_file [setting FASTROUTE_TCL]
set signal_range ""
set clock_range ""
if {$fastroute_file ne "" && [file exists $fastroute_file]} {
  set fastroute [open $fastroute_file]
  set text [read $fastroute]
  close $fastroute
  regexp -line {^\s*set_routing_layers\s.*-signal\s+(\S+)} $text -> signal_range
  regexp -line {^\s*set_routing_layers\s.*-clock\s+(\S+)} $text -> clock_range
}
result [expr {$signal_range eq [join $signal_layers -] && $clock_range eq [join $clock_layers -]}] \
  settings_global_route "FASTROUTE_TCL '$fastroute_file': signals '$signal_range', clocks '$clock_range'"

# Utilization as the plan counts it: synthesized cell area and macro area over the core area
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
if {[file exists $netlist_file]} {
  set synthesized_area 0.0
  set unknown {}
  set netlist [open $netlist_file]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(} $line -> cell]} {
      set master [$db findMaster $cell]
      if {$master == "NULL"} {
        lappend unknown $cell
        continue
      }
      set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $netlist
  set utilization [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
  result [expr {![llength $unknown] && abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f%% (cells %.0f um2 of %s, macros %.0f um2, core %.0f um2), target %.1f%%%s" $utilization \
      $synthesized_area [file tail $netlist_file] $macro_area $core_area $target_utilization \
      [expr {[llength $unknown] ? ", unknown cells [lsort -unique $unknown]" : ""}]]
} else {
  result 0 utilization "no synthesized netlist $netlist_file"
}
puts [format "check_floorplan: placed utilization %.2f%% (every cell, taps and buffers included)" \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

# Outline: long side east-west at 1.4:1, core and die
set core_aspect [expr {$core_width / $core_height}]
set die_aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($core_aspect / $target_aspect - 1) <= $aspect_tolerance && \
  abs($die_aspect / $target_aspect - 1) <= $aspect_tolerance}] outline \
  [format "core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um (%.3f:1)" $core_width $core_height $core_aspect \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_aspect]

# Keep-out: the northeast corner of the core, out to the die edge
set keepout [list [expr {$core_x1 - $keepout_width_fraction * $core_width}] \
  [expr {$core_y1 - $keepout_height_fraction * $core_height}] $die_x1 $die_y1]
puts [format "check_floorplan: keep-out (%.2f %.2f) to (%.2f %.2f)" {*}$keepout]

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] keepout_instances \
  "[llength $intruders] instances inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

set row_count 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} {
    incr row_count
  }
}
result [expr {$row_count == 0}] keepout_rows "$row_count rows inside"

# Return the routing level of a layer, counting li1 as the first
proc routing_level {layer} {
  return [$layer getRoutingLevel]
}
set lowest_level [routing_level [$tech findLayer $lowest_keepout_layer]]

# Return the lowest routing level of a special wire shape or via
proc shape_level {sbox} {
  if {[$sbox isVia]} {
    set via [expr {[$sbox getTechVia] != "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
    return [routing_level [$via getBottomLayer]]
  }
  set layer [$sbox getTechLayer]
  if {[$layer getType] == "CUT"} {
    return [routing_level [$layer getLowerLayer]]
  }
  return [routing_level $layer]
}

set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[shape_level $sbox] < $lowest_level && \
          [overlaps [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]] $keepout]} {
        incr supply_shapes
      }
    }
  }
}
result [expr {$supply_shapes == 0}] keepout_supply "$supply_shapes special wire shapes below $lowest_keepout_layer inside"

# Signal wiring, once the design has any, is read back from a DEF of the block
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  puts "check_floorplan: no signal wiring yet"
} else {
  set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid].def]
  write_def $def_file
  set def [open $def_file]
  set text [read $def]
  close $def
  file delete $def_file
  regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> def_units
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  set tokens [regexp -all -inline {\S+} [string range $text $nets_start $nets_end]]
  set low_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] == "ROUTING" && [routing_level $layer] < $lowest_level} {
      lappend low_layers [$layer getName]
    }
  }
  set wire_shapes 0
  set layer ""
  set x ""
  set y ""
  set index 0
  set count [llength $tokens]
  while {$index < $count} {
    set token [lindex $tokens $index]
    incr index
    if {$token in {ROUTED NEW FIXED COVER NOSHIELD}} {
      set layer [lindex $tokens $index]
      incr index
      set x ""
      set y ""
    } elseif {$token eq "(" && $layer eq ""} {
      # A connection ( instance pin ) of the net, not a point of its wiring
      while {$index < $count && [lindex $tokens $index] ne ")"} {
        incr index
      }
      incr index
    } elseif {$token eq "("} {
      set next_x [lindex $tokens $index]
      set next_y [lindex $tokens [expr {$index + 1}]]
      while {[lindex $tokens $index] ne ")"} {
        incr index
      }
      incr index
      if {$next_x eq "*"} {
        set next_x $x
      }
      if {$next_y eq "*"} {
        set next_y $y
      }
      set point [list [expr {double($next_x) / $def_units}] [expr {double($next_y) / $def_units}]]
      if {$layer in $low_layers} {
        set from [expr {$x eq "" ? $point : [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]]}]
        set segment [list [expr {min([lindex $from 0], [lindex $point 0])}] [expr {min([lindex $from 1], [lindex $point 1])}] \
          [expr {max([lindex $from 0], [lindex $point 0]) + 0.001}] [expr {max([lindex $from 1], [lindex $point 1]) + 0.001}]]
        if {[overlaps $segment $keepout]} {
          incr wire_shapes
        }
      }
      set x $next_x
      set y $next_y
    } elseif {$token in {";" "-" "+"}} {
      set layer ""
    } elseif {$layer ne "" && $x ne ""} {
      set via [$tech findVia $token]
      if {$via == "NULL"} {
        set via [$block findVia $token]
      }
      if {$via != "NULL" && [routing_level [$via getBottomLayer]] < $lowest_level} {
        set point [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]]
        if {[overlaps [list {*}$point [expr {[lindex $point 0] + 0.001}] [expr {[lindex $point 1] + 0.001}]] $keepout]} {
          incr wire_shapes
        }
      }
    }
  }
  result [expr {$wire_shapes == 0}] keepout_wiring "$wire_shapes signal wire and via shapes below $lowest_keepout_layer inside, $routed_nets nets routed"
}

# Pins: every signal pin placed on the edge of its interface, and none in the keep-out
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      break
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_um $box]
    }
  }
  if {![llength $boxes] || [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set on_edge [switch $edge {
      west { expr {abs($x0 - $die_x0) < 0.001} }
      east { expr {abs($x1 - $die_x1) < 0.001} }
      south { expr {abs($y0 - $die_y0) < 0.001} }
    }]
    if {!$on_edge || [overlaps $box $keepout]} {
      lappend misplaced [format "%s at (%.2f %.2f), not on the %s edge or in the keep-out" $name $x0 $y0 $edge]
    }
  }
}
result [expr {![llength $misplaced]}] pins \
  "$pin_count signal pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# Macros: fixed inside the core and outside the keep-out, on the placement grid, unrotated, with channels
# between them
# The grid is the rows' site grid from the core's west edge in x, as flow/macro_place.tcl places them, and
# the manufacturing grid in both directions; the flow sets the top edge to its own routing grid in y.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set manufacturing_grid [$tech getManufacturingGrid]
set core_x0_dbu [[$block getCoreArea] xMin]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || [overlaps $box $keepout]} {
    lappend macro_faults "$name outside the core or in the keep-out"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend macro_faults "$name rotated to [$inst getOrient]"
  }
  set x0_dbu [[$inst getBBox] xMin]
  set y0_dbu [[$inst getBBox] yMin]
  if {($x0_dbu - $core_x0_dbu) % $site_width || $x0_dbu % $manufacturing_grid || $y0_dbu % $manufacturing_grid} {
    lappend macro_faults [format "%s off the placement grid at (%.3f %.3f)" $name $x0 $y0]
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set other_box [box_um [$other getBBox]]
    lassign $other_box u0 v0 u1 v1
    set halo [list [expr {$u0 - $macro_channel_min}] [expr {$v0 - $macro_channel_min}] \
      [expr {$u1 + $macro_channel_min}] [expr {$v1 + $macro_channel_min}]]
    if {[overlaps $box $other_box]} {
      lappend macro_faults "$name overlaps [$other getName]"
    } elseif {[overlaps $box $halo]} {
      lappend macro_faults "$name closer than $macro_channel_min um to [$other getName]"
    }
  }
}
set orientations {}
foreach inst $macros {
  lappend orientations "[$inst getName] [$inst getOrient]"
}
result [expr {[llength $macros] == 10 && ![llength $macro_faults]}] macros \
  "[llength $macros] macros ([join $orientations {, }])[expr {[llength $macro_faults] ? "; [join $macro_faults {; }]" : ""}]"

# Return the flops that a net reaches through buffers and inverters, as {instance pin} pairs
proc register_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master findMTerm CLK] != "NULL" && ![$master isBlock]} {
        lappend loads [list $inst [$iterm getMTerm]]
      }
    }
  }
  return $loads
}

# Read registers: each data output of each macro is registered within reach of its pin
set farthest 0.0
set far_registers {}
set read_pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    set loads [register_loads [$iterm getNet]]
    if {![llength $loads] && [llength [[$iterm getNet] getITerms]] == 1} {
      continue
    }
    incr read_pins
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set pin_x [expr {($px0 + $px1) / 2}]
    set pin_y [expr {($py0 + $py1) / 2}]
    set nearest 1e9
    foreach load $loads {
      lassign [box_um [[lindex $load 0] getBBox]] fx0 fy0 fx1 fy1
      set distance [expr {abs(($fx0 + $fx1) / 2 - $pin_x) + abs(($fy0 + $fy1) / 2 - $pin_y)}]
      set nearest [expr {min($nearest, $distance)}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $read_register_reach} {
      lappend far_registers [format "%s/%s %.0f um" [$inst getName] [[$iterm getMTerm] getName] $nearest]
    }
  }
}
result [expr {$read_pins > 0 && ![llength $far_registers]}] read_registers \
  [format "%d read pins, farthest register %.1f um, %d beyond %.0f um%s" $read_pins $farthest [llength $far_registers] \
    $read_register_reach [expr {[llength $far_registers] ? ": [lrange $far_registers 0 4]" : ""}]]

# Scan: every flop is a scan flop, on exactly one chain from scan_in to scan_out within one clock
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] != "NULL" && [$master findMTerm D] != "NULL" && [$master findMTerm SCD] == "NULL"} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {![llength $plain_flops]}] scan_flops \
  "[llength [scan_flops]] scan flops, [llength $plain_flops] flops without scan[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}]"

# Return the scan data pins and scan_out ports that a net reaches through buffers and inverters
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set async_ports [asynchronous_ports]
set chain_faults {}
set on_chain [dict create]
set chain_counts [dict create]
set lengths {}
set chain_ids {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chain_ids $chain
  }
}
foreach chain [lsort -integer $chain_ids] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  set end ""
  while {$net != "NULL" && [llength $flops] <= 10000} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or breaks after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain [$item getId]]} {
      lappend chain_faults "chain $chain meets [$item getName] twice"
      break
    }
    dict set on_chain [$item getId] $chain
    lappend flops $item
    set clock [sequential_clock $item]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$item findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  if {[llength $flops] > $chain_max} {
    lappend chain_faults "chain $chain holds [llength $flops] flops"
  }
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $chain runs on clocks '$clocks'"
  } else {
    dict incr chain_counts $clocks
  }
  if {[llength $flops] && [first_stage [lindex $flops end] [lindex $clocks 0] $async_ports]} {
    lappend chain_faults "chain $chain ends on [[lindex $flops end] getName], a synchronizer's first stage"
  }
  lappend lengths [llength $flops]
}
set unchained [expr {[llength [scan_flops]] - [dict size $on_chain]}]
if {$unchained != 0} {
  lappend chain_faults "$unchained scan flops on no chain"
}
foreach {clock count} $chains_by_clock {
  if {![dict exists $chain_counts $clock] || [dict get $chain_counts $clock] != $count} {
    lappend chain_faults "[expr {[dict exists $chain_counts $clock] ? [dict get $chain_counts $clock] : 0}] chains on $clock, $count planned"
  }
}
set chain_summary "[llength $lengths] chains"
if {[llength $lengths]} {
  append chain_summary " of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
dict for {clock count} $chain_counts {
  append chain_summary ", $count on $clock"
}
if {[llength $chain_faults]} {
  append chain_summary "; [join [lrange $chain_faults 0 4] {; }]"
}
if {$stage ne ""} {
  puts [format "check_floorplan: NOT JUDGED %-16s %s" scan_chains \
    "a $stage database: chains are stitched after global placement ($chain_summary)"]
} else {
  result [expr {[llength $lengths] && ![llength $chain_faults]}] scan_chains $chain_summary
}

# Scan enable reaches every scan flop
set scan_enable [$block findBTerm scan_en]
set enabled 0
if {$scan_enable != "NULL" && [$scan_enable getNet] != "NULL"} {
  set nets [list [$scan_enable getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] != "NULL"} {
        incr enabled
      } elseif {[is_buffer [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
result [expr {$enabled > 0 && $enabled == [llength [scan_flops]]}] scan_enable \
  "scan_en reaches $enabled of [llength [scan_flops]] scan flops"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
