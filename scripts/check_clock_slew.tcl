# Transition on the clock nets of baq_rc against the constraints' clock-path limit
#
# The specification limits the transition on clock nets to 0.40 ns, which the constraints set with
# set_max_transition -clock_path. This check reads a routed database with sign-off's parasitics of each
# corner, times each corner and mode in an openroad session of its own, and fails when any pin of either
# clock's tree (the port nets, trunks, leaves and gated subtrees, drivers and loads alike) has a transition
# over that limit.
#
# CHECK_ODB       the database, for example build/flow/results/sky130hd/baq_rc/bands_final/6_final.odb
# CHECK_SPEF_DIR  a folder with one SPEF file for each corner, named CORNER.spef (sign-off's parasitics)
# CHECK_REPORT    optional: a file that gets the summary lines and every pin over the limit

set script_path [file normalize [info script]]
set project_dir [file dirname [file dirname $script_path]]
set build_dir [file join $project_dir build]
set constraints_dir [file join $project_dir constraints]

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set clocks {clk_core hclk}
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set worst_count 5

proc fail {message} {
  puts "check_clock_slew: FAIL $message"
  exit 1
}

foreach variable {CHECK_ODB CHECK_SPEF_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set odb_file [file normalize $::env(CHECK_ODB)]
set spef_dir [file normalize $::env(CHECK_SPEF_DIR)]
if {![file isfile $odb_file]} {
  fail "CHECK_ODB names no file: $odb_file"
}

# The limit, from the line of the shared constraints that sets it
set common_file [file join $constraints_dir baq_rc_common.tcl]
set handle [open $common_file]
set text [read $handle]
close $handle
set limits [regexp -all -inline -line {^set_max_transition -clock_path ([0-9.]+) \[all_clocks\]$} $text]
if {[llength $limits] != 2} {
  fail "no single line 'set_max_transition -clock_path VALUE \[all_clocks\]' in $common_file"
}
set limit [lindex $limits 1]

# Without CHECK_CORNER: run each corner and mode in a session of its own and collect the results
if {![info exists ::env(CHECK_CORNER)]} {
  set report ""
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set report [file normalize $::env(CHECK_REPORT)]
    file mkdir [file dirname $report]
    file delete $report
  }
  set failed {}
  foreach corner $corners {
    foreach mode $modes {
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_PART_REPORT) $report
      if {[catch {exec openroad -no_init -threads 2 -exit $script_path >@ stdout 2>@ stderr}]} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed]} {
    fail "$odb_file: clock pins over $limit ns or not measured in [join $failed {, }]"
  }
  puts "check_clock_slew: PASS $odb_file: every clock pin within $limit ns in both modes at every corner"
  exit 0
}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {$corner ni $corners || $mode ni $modes} {
  fail "unknown corner or mode $corner $mode"
}
set tag "check_clock_slew: $mode/$corner"

# Read the database, the grade's views of this corner (those that sign-off reads, signoff/baq_rc.common.toml),
# the mode's constraints and the corner's parasitics
read_db $odb_file
set block [ord::get_db_block]
set libraries [list [file join $build_dir grade sky130_fd_sc_hd__${corner}.lib]]
foreach sram $srams {
  lappend libraries [file join $build_dir grade ${sram}__${corner}.lib]
}
foreach library $libraries {
  if {![file isfile $library]} {
    fail "$mode/$corner: no Liberty view $library (make grade)"
  }
  read_liberty $library
}
set ::env(SIGNOFF_CORNER) $corner
set ::env(CONSTRAINTS_DIR) $constraints_dir
if {[info exists ::env(TEST_CONTROLS)]} {
  unset ::env(TEST_CONTROLS)
}
set ::clock_tree_built 1
read_sdc [file join $constraints_dir baq_rc_${mode}.sdc]
set spef_file [file join $spef_dir $corner.spef]
if {![file isfile $spef_file]} {
  fail "$mode/$corner: no parasitics $spef_file"
}
read_spef $spef_file

# The tree's nets, found by the flow's own query of buffers, inverters, delay buffers and clock gates
set ::env(FLOW_DIR) [file join $project_dir flow]
source [file join $project_dir flow clock_tree.tcl]

# Measure every pin of every tree net, and each clock port
set measured {}
set over {}
proc measure_pin {name pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    fail "$::tag: no transition at $name"
  }
  lappend ::measured [list $slew $name]
  if {$slew > $::limit} {
    lappend ::over [list $slew $name]
  }
}
set nets 0
foreach port $clocks {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    fail "$tag: no clock port $port"
  }
  measure_pin $port [get_ports $port]
  foreach item [clock_tree_nets $port] {
    set net [lindex $item 0]
    incr nets
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      measure_pin $name [get_pins $name]
    }
  }
}
if {$nets < 2 || [llength $measured] < 100} {
  fail "$tag: only $nets tree nets and [llength $measured] pins found"
}

set worst [lindex [lsort -real -decreasing -index 0 $measured] 0]
set summary [format "%s: %d tree nets, %d pins, worst %.4f ns at %s, %d over %s ns" $tag $nets \
  [llength $measured] {*}$worst [llength $over] $limit]
puts $summary
set lines [list $summary]
foreach item [lsort -real -decreasing -index 0 $over] {
  lappend lines [format "%s:   %.4f ns  %s" $tag {*}$item]
}
foreach line [lrange $lines 1 $worst_count] {
  puts $line
}
if {[info exists ::env(CHECK_PART_REPORT)] && $::env(CHECK_PART_REPORT) ne ""} {
  set handle [open $::env(CHECK_PART_REPORT) a]
  puts $handle [join $lines "\n"]
  close $handle
}
if {[llength $over]} {
  puts "$tag: FAIL [llength $over] pins over $limit ns"
  exit 1
}
puts "$tag: PASS"
exit 0
