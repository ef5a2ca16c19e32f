# Repair round of revision 2 on its routed database
#
# One round of design-rule, setup and hold repair with the flow's extracted parasitics
# (flow/eco_extract.tcl), after the functional patch. The cells of the start database (Release 1.7's final
# layout) are kept: they are neither resized nor moved, so that the repair works on the patch's own cells
# and the buffers it adds. The input is kept as 5_route_before_eco.odb, which flow/eco_trunks.tcl reads next;
# the result is written as 5_route.odb again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [file normalize [info script]]] eco_steps.tcl]

foreach variable {ECO_START} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    utl::error FLW 950 "repair: $variable does not name a file"
  }
}

load_design 5_route.odb 5_route.sdc
write_db $::env(RESULTS_DIR)/5_route_before_eco.odb
source $::env(FLOW_DIR)/place_settings.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the names of the start database's cells
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_names [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start_db

# Keep every start cell from the resizer, and every net that no new cell touches from buffering; the marks
# are lifted again before the database is written. With the start cells alone marked, repair_design tried to
# buffer the loads of a start net whose loads it may not change, and stopped (RSZ-3006 on net26041 in the
# first run). The fillers are taken out first, and placed again after the round's routes (flow/eco_fill.tcl).
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_names [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "repair: [dict size $start_names] start cells, [llength $kept] of them marked dont-touch for the round;\
  [llength $kept_nets] nets without a new cell marked dont-touch"

proc cell_centre {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc report_state {stage} {
  puts "repair: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Record the cells and nets, from which the changed ones are found for legalization and routing
set before [eco_record]
global_route -start_incremental

# Give the new loads of each start net a buffer of their own at the net's driver, so that every start cell
# drives the loads it was signed off with and one buffer pin. The patch joins a cone input that no swept gate
# read to the nearest net of its source's buffer tree, which can lie far from the new cells: in the first
# sign-off run of revision 2 the address decode that the hrdata[1:0] cones copy loaded the input buffers of
# haddr[7:4] about 200 um from their start loads, and the start gate beside them (_83993_, a nor4_1) drove
# 0.776 ns at ss, against 0.75 ns. Antenna diodes among the new loads move behind the buffer with them.
set isolated 0
eco_collect_occupied
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set start_loads 0
  set new_loads {}
  set new_gates 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $start_names [$inst getName]]} {
      incr start_loads
    } else {
      lappend new_loads $iterm
      if {![eco_is_diode [$inst getMaster]]} {
        incr new_gates
      }
    }
  }
  if {$driver == "NULL" || ![dict exists $start_names [[$driver getInst] getName]] || !$start_loads
      || !$new_gates} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    utl::error FLW 954 "repair: no place for the driver of [$net getName]"
  }
  set pins [lmap iterm $new_loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pins \
    -buffer_name eco_rev2_load_$isolated -net_name eco_rev2_load_net_$isolated

  # Place the buffer on the free site nearest the driver; the resizer's own place is off the site grid
  set buffer [[[[lindex $new_loads 0] getNet] getFirstOutput] getInst]
  eco_place_near $buffer [um $x] [um $y]
  puts "repair: [llength $new_loads] new loads of [$net getName] ($new_gates gates) moved behind [$buffer getName]"
  incr isolated
}
puts "repair: $isolated start nets gave their new loads a buffer"

# Parasitics: a placement estimate on every net, replaced by the extraction wherever the SPEF has the net, so
# that nets that the repair makes are estimated from placement
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/5_route_eco_$corner.spef
    if {![file isfile $spef]} {
      utl::error FLW 951 "repair: no parasitics $spef; run flow/eco_extract.tcl first"
    }
    read_spef -corner $corner $spef
  }
}
read_parasitics
report_state "before the repair, extracted"

# Buffer the start nets near the new cells whose slew comes within 0.10 ns of the limit
# The router moves start nets beside the nets it routes, and sign-off reads the moved ones higher than
# this extraction: in the sign-off run of revision 2 after the first repair round, the net that _83993_ (a
# nor4_1 beside the haddr input buffers) drives read 0.772 ns at ss, where this extraction had read 0.702 ns
# before the round's route, and net26041 (place26042, a buf_2 beside drop_count) 0.751 ns. Each such net
# gets a buffer at its driver, which then drives only the buffer; the start cells are only reconnected.
set near_limit 0.65
set reach 100.0
set new_centres {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && [$inst isPlaced]} {
    lappend new_centres [cell_centre $inst]
  }
}
set_max_transition $near_limit [current_design]
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_4_eco_near_limit.txt
set_max_transition 0.75 [current_design]
set weak_nets [dict create]
set file [open $::env(REPORTS_DIR)/5_4_eco_near_limit.txt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*(\S+)/(\S+)\s+0\.65\d*\s+(\d+\.\d+)} $line -> inst_name pin_name slew]} {
    continue
  }
  # The report prints bus brackets bare, the database keeps them escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst == "NULL"} {
    utl::error FLW 955 "repair: no instance $inst_name of the slew report line '$line'"
  }
  set net [[$inst findITerm $pin_name] getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] != "NULL"
      || ![dict exists $start_names [[$driver getInst] getName]]} {
    continue
  }
  lassign [cell_centre [$driver getInst]] x y
  foreach centre $new_centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
      dict set weak_nets [$net getName] [list $net $driver $slew]
      break
    }
  }
}
close $file
set protected 0
dict for {name item} $weak_nets {
  lassign $item net driver slew
  set marked {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [lsearch -exact $kept $inst] >= 0} {
      $inst setDoNotTouch 0
      lappend marked $inst
    }
  }
  $net setDoNotTouch 0
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $name] \
    -buffer_name eco_rev2_drive_$protected -net_name eco_rev2_drive_net_$protected
  foreach inst $marked {
    $inst setDoNotTouch 1
  }
  set buffer NULL
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm getInst] ne [$driver getInst]} {
      set buffer [$iterm getInst]
    }
  }
  eco_place_near $buffer {*}[cell_centre [$driver getInst]]
  puts "repair: $name ([format %.3f $slew] ns at [[$driver getInst] getName]) now driven by [$buffer getName]"
  incr protected
}
puts "repair: $protected start nets within $reach um of a new cell and over $near_limit ns given a buffer at their driver"

# Estimate and read the parasitics again after these edits, as before the first read
read_parasitics
report_state "after the driver buffers, extracted and estimated"

# Repair design rules, then setup with the margin of flow/eco.tcl, then hold; delay cells serve hold alone
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__clkdly*}]
if {![llength $delay_cells]} {
  utl::error FLW 952 "repair: no delay cells found in the libraries"
}
set_dont_use $delay_cells

# Repair slew with 20% margin: this extraction reads lower than sign-off's, which found a new cell at
# 0.753 ns (eco_rev2_96224 into drop_count[15]) after a round that repaired to the limit itself. Only the
# new cells and their nets are free, so the margin acts on them alone.
set ::env(SLEW_MARGIN) 20
repair_design_helper
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_state "after the repair, new and changed nets estimated from placement"

# Legalize the new and resized cells with every start cell locked, then route what changed
set moved [eco_legalize $before]
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set rerouted [eco_remove_changed_wires $before]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists [dict get $before cells] [$inst getName]]} {
    incr added
  }
}
puts "repair: $added cells added, $moved new cells moved by the legalizer, wires of [llength $rerouted] nets removed"
set markers [eco_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
puts "repair: the router left $markers violations"
if {$markers} {
  utl::error FLW 953 "repair: the detailed route left $markers violations ($::env(REPORTS_DIR)/5_4_eco_drc.rpt)"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
