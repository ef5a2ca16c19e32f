# Time the hand-off netlist at one corner with the hand-off SPEF and SDC alone, as the chip would read them,
# and print the worst setup and hold slack of each clock. The long-life cell and SRAM views of that corner
# are the only libraries loaded.
#
#   VIEW_DIR=build/handoff GRADE_DIR=build/grade CORNER=ss_100C_1v60 [MODE=func] \
#     sta -no_init -no_splash -exit scripts/time_handoff_views.tcl
#
# This is a measurement for the run records; it judges nothing. It stops on a missing file or a clock
# without a timed path, and prints the SPEF's annotation report to be read beside the slacks.

foreach name {VIEW_DIR GRADE_DIR CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "time_handoff_views: $name is not set"
    exit 1
  }
}
set view_dir $::env(VIEW_DIR)
set grade_dir $::env(GRADE_DIR)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]

set libs [list $grade_dir/sky130_fd_sc_hd__$corner.lib]
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend libs $grade_dir/${sram}__$corner.lib
}
set files [concat $libs [list $view_dir/baq_rc.v $view_dir/baq_rc_$corner.spef $view_dir/baq_rc_$mode.sdc]]
foreach file $files {
  if {![file readable $file]} {
    puts "time_handoff_views: cannot read $file"
    exit 1
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $view_dir/baq_rc.v
link_design baq_rc
read_spef $view_dir/baq_rc_$corner.spef

# The SDC's long-life derates follow the corner being timed
set ::env(SIGNOFF_CORNER) $corner
read_sdc $view_dir/baq_rc_$mode.sdc

report_parasitic_annotation -report_unannotated
foreach check {setup hold} {
  set kind [expr {$check eq "setup" ? "max" : "min"}]
  foreach clock {clk_core hclk} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -to [get_clocks $clock]]
    if {[llength $paths] == 0} {
      puts "time_handoff_views: $corner $mode $check $clock no path"
      exit 1
    }
    # One path comes for each path group (clock, asynchronous, path delay): take the worst
    set path [lindex $paths 0]
    foreach other $paths {
      if {[get_property $other slack] < [get_property $path slack]} {
        set path $other
      }
    }
    puts [format "time_handoff_views: %s %s %s %s worst slack %.4f ns at %s" $corner $mode $check $clock \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
