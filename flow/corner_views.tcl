# Views and reports of the final block at one corner

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set variant [file tail [file dirname $::env(VIEW_ODB)]]
file mkdir $out

proc env_set {name} {
  return [expr {[info exists ::env($name)] && $::env($name) != "" && $::env($name) != "0"}]
}

# Reports go beside the views unless a folder is named
set report_dir [expr {[env_set VIEW_REPORT_DIR] ? $::env(VIEW_REPORT_DIR) : $out}]
file mkdir $report_dir

# Time the functional mode unless another is named
set mode [expr {[env_set VIEW_MODE] ? $::env(VIEW_MODE) : "func"}]
if {$mode eq "func"} {
  set sdc_file $::env(FUNC_SDC_FILE)
} else {
  set sdc_file $::env(CONSTRAINTS_DIR)/baq_rc_$mode.sdc
}

# Return the long-life derates that constraints/longlife.tcl sets at a corner, as a dictionary of cell, sram
# and net, each with its early and late factor. The script runs in an interpreter of its own, where
# set_timing_derate records its arguments; a derate of any other form stops the view.
proc longlife_factors {corner script} {
  set child [interp create]
  $child eval {
    set ::derates {}
    proc get_lib_cells {pattern} {
      if {$pattern eq "*/sky130_sram_*"} {
        return srams
      }
      error "longlife.tcl asks for library cells $pattern"
    }
    proc set_timing_derate {args} {
      lappend ::derates $args
    }
  }
  $child eval [list set ::env(SIGNOFF_CORNER) $corner]
  $child eval [list source $script]
  set derates [$child eval {set ::derates}]
  interp delete $child
  set factors [dict create]
  foreach derate $derates {
    lassign $derate side kind factor objects
    set known [expr {[llength $derate] <= 4 && $side in {-early -late} && $kind in {-cell_delay -net_delay}
                     && [string is double -strict $factor] && $objects in {"" srams}
                     && !($kind eq "-net_delay" && $objects ne "")}]
    if {!$known} {
      utl::error FLW 863 "corner_views: longlife.tcl sets a derate that a view cannot carry: $derate"
    }
    set target [expr {$kind eq "-net_delay" ? "net" : ($objects eq "srams" ? "sram" : "cell")}]
    dict set factors $target [string range $side 1 end] [format %.6g $factor]
  }
  foreach target {cell sram net} {
    foreach side {early late} {
      if {![dict exists $factors $target $side]} {
        utl::error FLW 864 "corner_views: longlife.tcl sets no $side derate of $target delays at $corner"
      }
    }
  }
  return $factors
}

# Load only this corner's long-life views, as sign-off does
# With several corners in one session, a view written for the fast corner gets the slow clock-to-output.
read_liberty $::env(GRADE_DIR)/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $::env(GRADE_DIR)/${sram}__$corner.lib
}
read_db $::env(VIEW_ODB)

# Estimate parasitics on a database not yet routed, read a corner's SPEF written before, or extract it
# with the kit's rules
if {[env_set VIEW_ESTIMATE]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} elseif {[env_set VIEW_SPEF]} {
  read_spef $::env(VIEW_SPEF)
} else {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/baq_rc_$corner.spef
  read_spef $out/baq_rc_$corner.spef
}

# Read the mode's constraints with the built tree, the derates of this corner and the test controls held
# The views are written without the SDC's driving cells: write_timing_model would add the clock port's
# driver into every arc.
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(TEST_CONTROLS)
set ::clock_tree_built 1
if {[env_set VIEW_LIBERTY]} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
}
source $sdc_file

# Return the worst slack of the paths that a find_timing_paths query gives, or - when there is none
proc worst_slack_of {args} {
  set worst -
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the worst setup and hold slack from each data input port and to each output port, one line each:
# port, setup slack, hold slack (ns)
proc boundary_slacks {} {
  set lines {}
  foreach {side ports option} [list in [all_inputs -no_clocks] -from out [all_outputs] -to] {
    set by_name [dict create]
    foreach port $ports {
      dict set by_name [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $by_name]] {
      set port [dict get $by_name $name]
      lappend lines [list $side:$name [worst_slack_of $option $port -path_delay max] \
        [worst_slack_of $option $port -path_delay min]]
    }
  }
  return $lines
}

# Compare the boundary slacks with the derated delays against the reference with set_timing_derate.
# Return the largest amount by which a slack is above the reference (optimism), the largest amount by which
# one is below it (pessimism), both in ns, and the faults: a port missing on one side, a path that exists
# on one side only, or optimism over the tolerance.
proc compare_boundary {reference measured tolerance} {
  set faults {}
  set optimism 0.0
  set pessimism 0.0
  set expected [dict create]
  foreach line $reference {
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  if {![dict size $expected] || [llength $measured] != [dict size $expected]} {
    lappend faults "[llength $measured] ports measured, [dict size $expected] in the reference"
  }
  foreach line $measured {
    set port [lindex $line 0]
    if {![dict exists $expected $port]} {
      lappend faults "$port is not in the reference"
      continue
    }
    foreach value [lrange $line 1 2] want [dict get $expected $port] check {setup hold} {
      if {($value eq "-") != ($want eq "-")} {
        lappend faults "$port $check: $value here, $want in the reference"
      } elseif {$value ne "-"} {
        set optimism [expr {max($optimism, $value - $want)}]
        set pessimism [expr {max($pessimism, $want - $value)}]
        if {$value - $want > $tolerance} {
          lappend faults [format "%s %s: %.4f here, %.4f in the reference" $port $check $value $want]
        }
      }
    }
  }
  return [list $optimism $pessimism $faults]
}

# Write the timing view, in a session without driving cells, with the long-life derates as annotated delays
# write_timing_model sets every derate aside. So the session times each data port's worst setup and hold
# path under set_timing_derate, writes the computed delays as SDF (write_sdf leaves the derates out),
# multiplies them by the derates (scripts/derate_sdf.py), reads them back with the derates unset, and
# times the same paths again. No slack may come out more than 1 ps above the reference; where two arc sets
# join the same pins, derate_sdf.py merges them pessimistically, and the largest slack below the reference
# is reported.
if {[env_set VIEW_LIBERTY]} {
  set tolerance 0.001
  set factors [longlife_factors $corner $::env(CONSTRAINTS_DIR)/longlife.tcl]
  set work $::env(VIEW_WORK)
  file mkdir $work
  set reference [boundary_slacks]
  write_sdf -digits 6 $work/baq_rc_${corner}_underated.sdf
  set project_dir [file dirname $::env(FLOW_DIR)]
  set pairs {}
  foreach target {cell sram net} {
    lappend pairs [dict get $factors $target early],[dict get $factors $target late]
  }
  lassign $pairs cell_pair sram_pair net_pair
  exec python3 $project_dir/scripts/derate_sdf.py $work/baq_rc_${corner}_underated.sdf \
    $work/baq_rc_${corner}_derated.sdf --cell $cell_pair --macro $sram_pair --net $net_pair \
    --macro-pattern sky130_sram_* --selftest >@ stdout 2>@ stderr
  unset_timing_derate
  read_sdf $work/baq_rc_${corner}_derated.sdf
  set annotated [boundary_slacks]
  lassign [compare_boundary $reference $annotated $tolerance] optimism pessimism faults

  # The comparison must reject a reference with one slack 10 ps below the measured one
  set first [lindex $reference 0]
  set moved [lreplace $reference 0 0 [lreplace $first 1 1 \
    [expr {[lindex $annotated 0 1] eq "-" ? 0.0 : [lindex $annotated 0 1] - 0.010}]]]
  lassign [compare_boundary $moved $annotated $tolerance] - - rejected
  if {![llength $rejected]} {
    lappend faults "the comparison accepted a reference with [lindex $first 0] moved by 10 ps"
  }
  set report_file $report_dir/view_derate_$corner.txt
  set report [open $report_file w]
  puts $report "Timing view of baq_rc at $corner: long-life derates as annotated delays"
  puts $report [format "derates (early, late): cells %s, SRAMs %s, wires %s" $cell_pair $sram_pair $net_pair]
  puts $report [format "ports compared: %d; largest slack above set_timing_derate's: %.4f ns (at most %.3f);\
    largest below it: %.4f ns" [llength $annotated] $optimism $tolerance $pessimism]
  puts $report "selftest: a reference with one slack 10 ps below the view's gave [llength $rejected] fault(s)"
  puts $report [format "%-40s %10s %10s %10s %10s" port derate_setup derate_hold view_setup view_hold]
  foreach a $reference b $annotated {
    puts $report [format "%-40s %10s %10s %10s %10s" [lindex $b 0] {*}[lrange $a 1 2] {*}[lrange $b 1 2]]
  }
  foreach fault $faults {
    puts $report "FAIL $fault"
  }
  close $report
  if {[llength $faults]} {
    utl::error FLW 866 "corner_views: [llength $faults] boundary slacks with the derated delays are above\
      set_timing_derate's, first: [lindex $faults 0]; see $report_file"
  }
  puts [format "corner_views: derated delays at %d ports: at most %.4f ns above set_timing_derate's slack, at\
    most %.4f ns below it" [llength $annotated] $optimism $pessimism]

  set lib_file $out/baq_rc_$corner.lib
  write_timing_model -library_name baq_rc_$corner -cell_name baq_rc $lib_file
  set source [open $lib_file]
  set text [read $source]
  close $source
  set note "estimate: SRAM timing scaled from the kit's typical-only view"
  set text [regsub {comment\s*:\s*"";} $text "comment : \"$note\";"]
  set target [open $lib_file w]
  puts $target "/* Timing model of baq_rc at $corner, mode $mode, from the routed layout $variant with extracted"
  puts $target "   parasitics and the long-life cell views. The long-life derates of this corner (early, late:"
  puts $target "   cells $cell_pair, SRAMs $sram_pair, wires $net_pair) are in its delays, which were read as"
  puts $target "   annotated delays, since write_timing_model sets set_timing_derate aside."
  puts $target "   The SRAMs inside have only a typical view in the kit, which scripts/longlife_grade.py scales"
  puts $target "   to this corner by the standard cells' ratio, so every figure here that an SRAM path sets is"
  puts $target "   an estimate. */"
  puts -nonewline $target $text
  close $target
  puts "corner_views: $lib_file written"
  exit 0
}

# Write the constraints as read, standing alone
# The port delays keep the reference pins that at_mean_arrival chose in this session, and the
# corner-dependent derates are written out as the long-life script sets them.
if {[env_set VIEW_SDC]} {
  set written $report_dir/baq_rc_${mode}_written.sdc
  write_sdc -digits 4 $written
  set source [open $written]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set source [open $::env(CONSTRAINTS_DIR)/longlife.tcl]
  set derates [lrange [split [string trimright [read $source] "\n"] "\n"] 1 end]
  close $source
  set sdc_out $out/baq_rc_$mode.sdc
  set target [open $sdc_out w]
  puts $target "# Constraints of baq_rc, mode $mode"
  puts $target "# Written from the routed layout $variant at $corner. Port delays count from the register clock pin"
  puts $target "# nearest the mean clock arrival there. Set SIGNOFF_CORNER to the corner being timed, since the"
  puts $target "# long-life derates below add aging at ss_100C_1v60 only."
  set derates_written 0
  foreach line [lrange $lines [lsearch $lines "current_design *"] end] {
    if {[string match "set_timing_derate *" $line]} {
      if {!$derates_written} {
        puts $target "# Long-life derates (constraints/longlife.tcl)"
        puts $target [join $derates "\n"]
        set derates_written 1
      }
      continue
    }
    puts $target $line
  }
  close $target
  if {!$derates_written} {
    utl::error FLW 862 "corner_views: $written has no derates to replace"
  }
  puts "corner_views: $sdc_out written"

  # Check that it names no file of an installed tool
  set project_dir [file dirname $::env(FLOW_DIR)]
  exec python3 $project_dir/scripts/check_sdc.py $sdc_out >@ stdout 2>@ stderr

  # Write the other mode in a session of its own
  # OpenSTA cannot replace an input delay that has a reference pin, so one session reads one mode.
  if {$mode eq "func"} {
    exec env VIEW_MODE=shift VIEW_SDC_ONLY=1 VIEW_SPEF=$out/baq_rc_$corner.spef \
      [info nameofexecutable] -threads 2 -no_init -exit [info script] >@ stdout 2>@ stderr
  }
}
if {[env_set VIEW_SDC_ONLY]} {
  exit 0
}

# Report the worst setup and hold path of each clock
set report $report_dir/timing_$corner.txt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report_dir/paths_max_$corner.txt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report_dir/paths_min_$corner.txt
# The 200 worst setup endpoints of clk_core, one line each, to name the classes of paths behind the worst
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -path_group clk_core -format end \
  > $report_dir/endpoints_max_$corner.txt

# Report the clock arrival at every sink, SRAM clock pins included
# The arrival is the latest of the rising edge, which every sink uses.
proc rise_arrival {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest == "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}
report_worst_slack -max > /dev/null
set tree [open $report_dir/clock_tree_$corner.txt w]
puts $tree [format "%-9s %6s %9s %9s %9s %9s" clock sinks min_ns max_ns mean_ns spread_ns]
foreach clock {clk_core hclk} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    set arrival [rise_arrival $pin]
    if {$arrival != ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }

  # Check that the SRAM clock pins are among the sinks
  if {$clock == "clk_core"} {
    foreach macro [sram_macros] {
      foreach pin_name {clk0 clk1} {
        if {![dict exists $arrivals [$macro getName]/$pin_name]} {
          utl::error FLW 860 "corner_views: no clock reaches [$macro getName]/$pin_name"
        }
      }
    }
  }
  set arrivals [dict values $arrivals]
  if {![llength $arrivals]} {
    utl::error FLW 861 "corner_views: no clock sink found for $clock"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $tree [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f" $clock [llength $arrivals] \
    [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$mean * 1e9}] [expr {($high - $low) * 1e9}]]
}
close $tree
report_clock_skew >> $report_dir/clock_tree_$corner.txt
report_clock_latency >> $report_dir/clock_tree_$corner.txt

puts "corner_views: $corner written to $out"
