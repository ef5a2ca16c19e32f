# Quick timing of a patched routed database

# Read the parasitics that flow/eco_extract.tcl wrote for each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/5_route_eco_$corner.spef
  if {![file isfile $spef]} {
    utl::error FLW 952 "quick_timing: no parasitics $spef; run flow/eco_extract.tcl first"
  }
  read_spef -corner $corner $spef
}

# Report the worst slack, that of each corner, and the electrical limits
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  puts "quick_timing: corner $corner"
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
}
report_check_types -max_slew -max_capacitance -max_fanout
report_check_types -max_slew -max_capacitance -violators

# Report the worst paths through the patch's cells
set patch_pins [get_pins -quiet eco_rev2_*/*]
if {[llength $patch_pins]} {
  report_checks -path_delay max -through $patch_pins -format full_clock_expanded -fields {slew cap}
  report_checks -path_delay min -through $patch_pins -format full_clock_expanded
}
