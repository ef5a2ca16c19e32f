# Trial, not part of the flow: the clock trunks routed first, alone, then held as fixed wires while the
# detailed router routes every other net (flow/trunk_wires.tcl). Run on a copy of a build after the global
# route as the RUN_SCRIPT of the flow's "run" target (see runs/route/trunk_reroute_trials.rst).
#   TRIAL_STEP=alone: every signal net but the trunks is removed from 5_1_grt.odb, and the trunks are routed
#     in detail along their global routes; writes 5_2_trunks_alone.odb, which is not a layout of the block.
#   TRIAL_STEP=route: 5_1_grt.odb gets the trunk wires of 5_2_trunks_alone.odb, held as fixed wires, and
#     the detailed route and its antenna repair run as in the flow's detailed-route step; writes
#     5_2_route_trunks_first.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/trunk_wires.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_trunks_first_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]

# Return the steps of a wire of another database with its layers, vias, rules and pins found by name here
proc local_steps {steps net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set local {}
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
            utl::error FLW 893 "trunk_trial_first: no rule on [$layer getName] for [$net getName]"
          }
        }
        lappend local [list $kind $first $type $rule]
      }
      tech_via {
        lassign $args id via
        lappend local [list tech_via $id [$tech findVia [$via getName]]]
      }
      via {
        lassign $args id via
        set local_via [$block findVia [$via getName]]
        if {$local_via == "NULL"} {
          utl::error FLW 893 "trunk_trial_first: via [$via getName] of [$net getName] is not in the block"
        }
        lappend local [list via $id $local_via]
      }
      iterm {
        set iterm [lindex $args 0]
        set inst [$block findInst [[$iterm getInst] getName]]
        lappend local [list iterm [$inst findITerm [[$iterm getMTerm] getName]]]
      }
      bterm {
        lappend local [list bterm [$block findBTerm [[lindex $args 0] getName]]]
      }
      default {
        lappend local $step
      }
    }
  }
  return $local
}

if {$::env(TRIAL_STEP) eq "alone"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(FLOW_DIR)/place_settings.tcl
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] != "NULL"} {
      continue
    }
    odb::dbNet_destroy $net
    incr removed
  }
  puts "trunk_trial_first: [llength [trunk_nets]] trunk nets kept, $removed other signal nets removed"
  source $::env(FLOW_DIR)/detail_route_settings.tcl
  detailed_route {*}$route_args
  write_db $::env(RESULTS_DIR)/5_2_trunks_alone.odb
  exit
}

load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/detail_route_settings.tcl
set_propagated_clock [all_clocks]
set alone_db [odb::dbDatabase_create]
odb::read_db $alone_db $::env(RESULTS_DIR)/5_2_trunks_alone.odb
set alone_block [[$alone_db getChip] getBlock]
set held_trunks {}
set held_pins [dict create]
foreach net [trunk_nets] {
  set alone_net [$alone_block findNet [$net getName]]
  if {$alone_net == "NULL" || [$alone_net getWire] == "NULL"} {
    continue
  }
  write_wire $net [local_steps [wire_steps [$alone_net getWire]] $net] FIXED
  if {[wire_shapes $net] ne [wire_shapes $alone_net]} {
    utl::error FLW 893 "trunk_trial_first: the wire of [$net getName] was not copied shape for shape"
  }
  lappend held_trunks $net
  dict set held_pins [$net getName] [net_pin_places $net]
}
odb::dbDatabase_destroy $alone_db
puts "trunk_trial_first: [llength $held_trunks] of [llength [trunk_nets]] trunk wires copied and held"

proc release_changed_trunks {} {
  global held_trunks held_pins
  set kept {}
  foreach net $held_trunks {
    if {[net_pin_places $net] eq [dict get $held_pins [$net getName]]} {
      lappend kept $net
    } else {
      # The antenna repair may have removed the wire already
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "trunk_trial_first: trunk net [$net getName] changed by the antenna repair, routed again"
    }
  }
  set held_trunks $kept
}

detailed_route {*}$route_args
set rounds 1
if {[repair_antennas]} {
  release_changed_trunks
  detailed_route {*}$route_args
}
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  release_changed_trunks
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_trunks_first_antennas.log
puts "trunk_trial_first: [set_wire_type $held_trunks ROUTED] held trunk wires released"
write_db $::env(RESULTS_DIR)/5_2_route_trunks_first.odb
