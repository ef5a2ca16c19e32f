# Parasitics of the routed database for the repair round (flow/eco.tcl)

# Load the routed database, which this session reads and never writes
# Extraction reorders the database's wires (odb::orderWires), after which the detailed router reads some
# of them as diagonal and stops (DRT-1010 on 50 untouched nets when the repair round extracted for
# itself). The repair round therefore reads these parasitics from the SPEF files written here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Resistance of each contact and via cut, from the kit's extraction rules for its layout editor (the
# "contact" lines of the magic technology file, in milliohms per cut). The platform's technology LEF gives
# the cut layers no resistance, so extraction read every via as a short: on run S the repair rounds read
# +0.09 ns of setup at ss after round 5, where sign-off, which extracts with the cut resistances, read
# -0.109 ns on 13 endpoints, and two nets at 0.788 ns of slew that the rounds read under 0.75 ns.
source $::env(FLOW_DIR)/eco_inputs.tcl
if {[catch {kit_cut_resistances $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech} cut_ohms]} {
  utl::error FLW 830 "eco_extract: $cut_ohms"
}
dict for {layer_name ohms} $cut_ohms {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer == "NULL"} {
    utl::error FLW 832 "eco_extract: no layer $layer_name in the technology"
  }
  $layer setResistance $ohms
  puts "eco_extract: $layer_name $ohms ohm a cut"
}

# Extract each corner with the kit's rules: max for the slow corner, min for the fast one
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  set rules_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  if {![file isfile $rules_file]} {
    utl::error FLW 881 "eco_extract: no extraction rules $rules_file"
  }
  extract_parasitics -ext_model_file $rules_file
  write_spef $::env(RESULTS_DIR)/5_route_eco_$corner.spef
  puts "eco_extract: $corner corner extracted with the $rules rules"
}
