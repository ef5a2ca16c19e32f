# Probe: the worst load-pin transition of every clock tree net at ss_100C_1v60, one line per net
#
# Reads a database (PROBE_ODB), the grade's cell view and the flow's SRAM views of the slow corner and the
# functional constraints with propagated clocks, with placement parasitics or, when PROBE_SPEF is set, with
# that SPEF file. Prints each tree net of clk_core and hclk whose load or driver pins reach PROBE_FLOOR ns
# (default 0): its name, level, kind (trunk or leaf), worst transition, the half perimeter of its pins, its
# load count, driver and load cells. The flow's records compare placement estimates with sign-off's
# parasitics by it; it judges nothing.

set script_path [file normalize [info script]]
set project_dir [file dirname [file dirname $script_path]]
set ::env(FLOW_DIR) [file join $project_dir flow]
source [file join $project_dir flow common.tcl]
source [file join $project_dir flow clock_tree.tcl]

foreach variable {PROBE_ODB FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "probe_tree_slew: $variable is not set"
    exit 1
  }
}
set floor 0.0
if {[info exists ::env(PROBE_FLOOR)]} {
  set floor $::env(PROBE_FLOOR)
}

read_db $::env(PROBE_ODB)
set libraries [list [file join $project_dir build grade sky130_fd_sc_hd__ss_100C_1v60.lib]]
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend libraries [file join $project_dir build flow lib ${sram}__ss_100C_1v60.lib]
}
foreach library $libraries {
  if {![file isfile $library]} {
    puts "probe_tree_slew: no Liberty view $library (make grade flow-lib)"
    exit 1
  }
  read_liberty $library
}
set ::env(SIGNOFF_CORNER) ss_100C_1v60
set ::env(CONSTRAINTS_DIR) [file join $project_dir constraints]
if {[info exists ::env(TEST_CONTROLS)]} {
  unset ::env(TEST_CONTROLS)
}
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints baq_rc_func.sdc]
source [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  read_spef $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
}

proc short_name {master_name} {
  return [regsub {^sky130_fd_sc_hd__} $master_name {}]
}

foreach port {clk_core hclk} {
  foreach item [clock_tree_nets $port] {
    lassign $item net parity level kind
    set worst 0.0
    set xs {}
    set ys {}
    set loads 0
    set masters [dict create]
    set driver "-"
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew eq "" || ![string is double $slew]} {
        puts "probe_tree_slew: no transition at $name"
        exit 1
      }
      set worst [expr {max($worst, $slew)}]
      lassign [iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
      set master_name [short_name [[[$iterm getInst] getMaster] getName]]
      if {[$iterm isInputSignal]} {
        incr loads
        dict incr masters $master_name
      } else {
        set driver [format "%s %s at (%.0f, %.0f)" $master_name [[$iterm getInst] getName] $x $y]
      }
    }
    if {$worst < $floor} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load_text [join [lmap {master count} $masters {format "%s x%d" $master $count}] ", "]
    puts [format "probe_tree_slew: %-44s L%-2d %-5s %.3f ns  %5.0f um  %2d loads  driver %s; loads %s" \
      [$net getName] $level $kind $worst $span $loads $driver $load_text]
  }
}
