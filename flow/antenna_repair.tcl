# Antenna repair after global routing

# Save the routed state first, so that a failed repair can be studied without routing again
write_db $::env(RESULTS_DIR)/5_1_grt_before_antennas.odb

# Repair with margin
# The SRAM LEFs carry antenna gate area only in the flow's copies (antenna_lef.py), and one diode a pin
# is not always enough there, so the repair aims 30% under the limit. Its own incremental routes must
# accept the overflow at SRAM pins that the global route accepted (GLOBAL_ROUTE_ARGS).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# Repair the slew, capacitance and fanout that the diodes broke, as the flow's own repair after global
# routing does, and protect any net that the new buffers leave too long
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Save the guides again with the diodes' nets
write_guides $::env(RESULTS_DIR)/route.guide
