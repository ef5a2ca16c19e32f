# Functional patch on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [file normalize [info script]]] eco_steps.tcl]
package require json

foreach variable {ECO_PATCH ECO_START} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    utl::error FLW 940 "function_patch: $variable names no file"
  }
}
set prefix eco_rev2_

# Read the patch of eco/cones.py
set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file
set patch_nets [dict get $patch nets]
puts "function_patch: patch $::env(ECO_PATCH): [llength [dict get $patch changed]] changed registers,\
  [llength [dict get $patch cells]] cells"

# Return a path relative to the results folder, which load_design reads from
proc results_relative {path} {
  set base [file split [file normalize $::env(RESULTS_DIR)]]
  set parts [file split [file normalize $path]]
  set common 0
  while {$common < [llength $base] && [lindex $base $common] eq [lindex $parts $common]} {
    incr common
  }
  return [file join {*}[lrepeat [expr {[llength $base] - $common}] ..] {*}[lrange $parts $common end]]
}

# Load the start database
set start $::env(ECO_START)
load_design [results_relative $start] [results_relative [file rootname $start].sdc]
set block [ord::get_db_block]
puts "function_patch: start database $start"

# Return the database name of a netlist instance: OpenROAD escapes the brackets of escaped names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find every register of the new netlist in the database by name
# A register that synthesis named otherwise (for an enable, $_DFFE_PN0P_ in place of $_DFF_PN0_) would have
# to be swapped, which breaks the clock tree, the placement and the scan chains.
set missing {}
foreach name [dict get $patch registers] {
  set inst [$block findInst [db_name $name]]
  if {$inst == "NULL" || ![eco_is_register $inst]} {
    puts "function_patch: register $name of the new netlist has no instance of that name in the database"
    lappend missing $name
  }
}
puts "function_patch: [llength [dict get $patch registers]] registers of the new netlist checked,\
  [llength $missing] without an instance in the database"
if {[llength $missing]} {
  utl::error FLW 941 "function_patch: register [lindex $missing 0] of the new netlist has no instance of that\
    name in the database ([llength $missing] such registers)"
}

# Keep the start as the round's start for flow/eco_trunks.tcl
write_db $::env(RESULTS_DIR)/5_route_before_eco.odb
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# List the changed registers and their data pins
set changed {}
foreach register [dict get $patch changed] {
  set name [dict get $register name]
  set inst [$block findInst [db_name $name]]
  dict for {pin net} [dict get $register pins] {
    if {[$inst findITerm $pin] == "NULL"} {
      utl::error FLW 942 "function_patch: $name ([[$inst getMaster] getName]) has no pin $pin"
    }
  }
  lappend changed $inst [dict get $register pins]
  puts "function_patch: changed register $name, pins [dict keys [dict get $register pins]],\
    cone of [dict get $register cone_cells] cells and [llength [dict get $register cone_inputs]] inputs"
}

# Record the start
remove_fillers
set before [eco_record]
global_route -start_incremental

# Move a pin to a net, or off its net for NULL; dont-touch marks are lifted for the move only
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_kept [expr {$old != "NULL" && [$old isDoNotTouch]}]
  if {$old_kept} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  if {$net != "NULL"} {
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
  }
  if {$old_kept} {
    $old setDoNotTouch 1
  }
  $inst setDoNotTouch $kept
}

# Disconnect the changed registers' data pins
set old_nets {}
foreach {inst pins} $changed {
  foreach pin [dict keys $pins] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] != "NULL"} {
      lappend old_nets [$iterm getNet]
      move_pin $iterm NULL
    }
  }
}
set dead [eco_dead_cells $old_nets]
puts "function_patch: [llength $old_nets] data pins disconnected, [dict size $dead] cells left without a load"

# Return the key of a cone input for a driver: a register or macro pin, or a port
proc source_key {driver} {
  if {$driver == "NULL"} {
    return ""
  }
  if {[$driver getObjectType] == $::odb::dbBTermObj} {
    return "port/[$driver getName]"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return "macro/[$inst getName]/[[$driver getMTerm] getName]"
  }
  if {[eco_is_register $inst]} {
    return "register/[$inst getName]/[[$driver getMTerm] getName]"
  }
  return ""
}

# Collect the nets that the dead cells read, by the cone input behind their buffers
set read_nets [dict create]
dict for {name inst} $dead {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL"} {
      continue
    }
    lassign [eco_trace_back $net] driver
    set key [source_key $driver]
    if {$key ne ""} {
      dict lappend read_nets $key [list $net $inst]
    }
  }
}

# Return the centre of an instance in microns
proc inst_center {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Return the centre of a list of points
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the changed registers that each patch net serves
set net_registers [dict create]
foreach register [dict get $patch changed] {
  dict for {pin net} [dict get $register pins] {
    dict lappend net_registers $net [dict get $register name]
  }
}
foreach cell [dict get $patch cells] {
  dict for {pin net} [dict get $cell pins] {
    foreach name [dict get $cell registers] {
      dict lappend net_registers $net $name
    }
  }
}

# Choose the net that each cone input joins
# A cone input joins a net that a swept gate read, found through buffers back to the same source, so that
# the buffering of long nets stays (hdr_error and len_error run from the ingress in the northwest to the
# tables in the south). Among several, the one read nearest the registers that the input serves is taken.
# A cone input that no swept gate read joins the net of its source's buffer tree nearest those registers; a
# port's own net and nets kept from repair are passed over.
set joins [dict create]
set anchors [dict create]
dict for {id net} $patch_nets {
  if {![dict exists $net source]} {
    continue
  }
  set source [dict get $net source]
  set kind [dict get $source kind]
  if {$kind eq "port"} {
    set key "port/[dict get $source pin]"
    set source_pin [$block findBTerm [dict get $source pin]]
  } else {
    set instance [expr {$kind eq "register" ? [db_name [dict get $source instance]] : [dict get $source instance]}]
    set key "$kind/$instance/[dict get $source pin]"
    set source_inst [$block findInst $instance]
    set source_pin [expr {$source_inst == "NULL" ? "NULL" : [$source_inst findITerm [dict get $source pin]]}]
  }
  if {$source_pin == "NULL" || [$source_pin getNet] == "NULL"} {
    utl::error FLW 943 "function_patch: cone input $key is not in the database"
  }
  set source_net [$source_pin getNet]
  set target [centroid [lmap name [lsort -unique [dict get $net_registers $id]] {
    inst_center [$block findInst [db_name $name]]}]]
  set best ""
  set best_distance 1e9
  if {[dict exists $read_nets $key]} {
    foreach item [dict get $read_nets $key] {
      lassign $item candidate reader
      set point [inst_center $reader]
      if {[distance $point $target] < $best_distance} {
        set best [list $candidate $point "read by swept [$reader getName]"]
        set best_distance [distance $point $target]
      }
    }
  } else {
    foreach kept {0 1} {
      foreach candidate [eco_buffer_tree $source_net] {
        if {[llength [$candidate getBTerms]] || [$candidate isDoNotTouch] != $kept} {
          continue
        }
        foreach iterm [$candidate getITerms] {
          if {[eco_is_diode [[$iterm getInst] getMaster]]} {
            continue
          }
          set point [iterm_center $iterm]
          if {[distance $point $target] < $best_distance} {
            set best [list $candidate $point "in the buffer tree of the source"]
            set best_distance [distance $point $target]
          }
        }
      }
      if {$best ne ""} {
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "function_patch: no net to join for cone input $key"
  }
  lassign $best join point reason
  dict set joins $id $join
  dict set anchors $id $point
  set driver [eco_net_source $join]
  set driver_name [expr {$driver == "NULL" ? "none" : [$driver getObjectType] == $::odb::dbBTermObj ? "port" : \
    "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
  puts [format "function_patch: cone input %s joins net %s, driven by %s, %s, %.1f um from its registers" \
    $key [$join getName] $driver_name $reason $best_distance]
}

# Create the cone's cells
set new_cells [dict create]
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master == "NULL"} {
    utl::error FLW 945 "function_patch: no master [dict get $cell master]"
  }
  set name $prefix[regsub -all {[^A-Za-z0-9]+} [string trim [dict get $cell name] _] _]
  if {[$block findInst $name] != "NULL"} {
    utl::error FLW 946 "function_patch: instance $name exists already"
  }
  dict set new_cells $name [list [odb::dbInst_create $block $master $name] $cell]
}

# Return the database net of a patch net, created on first use; constants get a tie cell for each pin
set created_nets [dict create]
set ties {}
proc patch_net {id iterm} {
  global block prefix patch_nets joins created_nets ties
  if {[dict exists $joins $id]} {
    return [dict get $joins $id]
  }
  set net [dict get $patch_nets $id]
  if {[dict exists $net const]} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] \
      ${prefix}tie_[llength $ties]]
    set tie_net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm [expr {[dict get $net const] ? "HI" : "LO"}]] connect $tie_net
    lappend ties [list $tie [$iterm getInst]]
    return $tie_net
  }
  if {![dict exists $created_nets $id]} {
    dict set created_nets $id [odb::dbNet_create $block ${prefix}net_[string trimleft $id n]]
  }
  return [dict get $created_nets $id]
}

# Connect the cells and the registers' data pins
dict for {name item} $new_cells {
  lassign $item inst cell
  dict for {pin id} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    move_pin $iterm [patch_net $id $iterm]
  }
}
foreach {inst pins} $changed {
  dict for {pin id} $pins {
    set iterm [$inst findITerm $pin]
    move_pin $iterm [patch_net $id $iterm]
  }
}
puts "function_patch: [dict size $new_cells] cells, [llength $ties] tie cells and [dict size $created_nets] nets created,\
  [dict size $joins] cone inputs joined"

# Sweep the gates left without a load once the cone is in, with the antenna diodes on their nets
lassign [eco_sweep [eco_dead_cells $old_nets]] swept diodes removed_nets
set report [open $::env(REPORTS_DIR)/5_0_function_patch_swept.txt w]
foreach item $swept {
  puts $report "cell [join $item]"
  puts "function_patch: swept [lindex $item 0] ([lindex $item 1]) at ([lindex $item 2], [lindex $item 3])"
}
foreach item $diodes {
  puts $report "diode [join $item]"
}
close $report
puts "function_patch: [llength $swept] cells and [llength $diodes] antenna diodes swept, [llength $removed_nets]\
  nets removed (list in 5_0_function_patch_swept.txt)"

# Find a place for each new cell: the centre of what it connects to, repeated until it settles
# A net's anchor is the join point of a cone input or the register that a data net feeds; the other nets
# take the centre of their new cells.
foreach {inst pins} $changed {
  dict for {pin id} $pins {
    if {![dict exists $anchors $id]} {
      dict set anchors $id [inst_center $inst]
    }
  }
}
set places [dict create]
dict for {name item} $new_cells {
  lassign $item inst cell
  dict set places $name [centroid [lmap register [dict get $cell registers] {
    inst_center [$block findInst [db_name $register]]}]]
}
set net_cells [dict create]
dict for {name item} $new_cells {
  dict for {pin id} [dict get [lindex $item 1] pins] {
    dict lappend net_cells $id $name
  }
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name item} $new_cells {
    set points {}
    dict for {pin id} [dict get [lindex $item 1] pins] {
      if {[dict exists $anchors $id]} {
        lappend points [dict get $anchors $id]
      } else {
        foreach other [dict get $net_cells $id] {
          if {$other ne $name} {
            lappend points [dict get $places $other]
          }
        }
      }
    }
    if {[llength $points]} {
      dict set places $name [centroid $points]
    }
  }
}

# Place the new cells on free sites, nearest their registers first, then legalize them with every start
# cell locked
eco_collect_occupied
set order [lsort -real -index 1 [lmap {name item} $new_cells {
  set registers [dict get [lindex $item 1] registers]
  list $name [distance [dict get $places $name] [inst_center [$block findInst [db_name [lindex $registers 0]]]]]
}]]
foreach pair $order {
  set name [lindex $pair 0]
  eco_place_near [lindex [dict get $new_cells $name] 0] {*}[dict get $places $name]
}
foreach pair $ties {
  lassign $pair tie load
  eco_place_near $tie {*}[inst_center $load]
}
set moved [eco_legalize $before]
set xs {}
set ys {}
dict for {name item} $new_cells {
  lassign [inst_center [lindex $item 0]] x y
  lappend xs $x
  lappend ys $y
}
puts [format "function_patch: %d new cells placed within (%.1f, %.1f) to (%.1f, %.1f), %d moved by the legalizer,\
  every start cell in place" [dict size $new_cells] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $moved]

# Route the changed nets
set rerouted [eco_remove_changed_wires $before]
puts "function_patch: [llength $rerouted] nets to route: [join $rerouted {, }]"
set markers [eco_route $::env(REPORTS_DIR)/5_0_function_patch_drc.rpt]
puts "function_patch: the router left $markers violations"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
