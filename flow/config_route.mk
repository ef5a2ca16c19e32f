# ORFS settings of baq_rc after placement: clock tree, routing and finishing

# Leave scan_en and test_mode free from the tree on, so that hold repair also covers the scan shift paths
export TEST_CONTROLS = free

# The constraints that the tree step reads again once clocks are propagated
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/baq_rc_func.sdc

# Clock tree
# The stock flags, with the tree builder's own rule left off (the trunks get their rule in POST_CTS_TCL),
# and clusters of up to 14 registers within 100 um, which leaves room under the SDC's fanout limit of 16 for
# the tree builder's dummy loads, SRAM clock pins and registers moved off trunks (on the first routed layout,
# clusters of 30 gave leaves of up to 21 loads)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-sink_clustering_size 14 -sink_clustering_max_diameter 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_settings.tcl
export SKIP_ANTENNA_REPAIR = 1

# Route on with the overflow that remains at SRAM pins on a macro edge
# After the blockages along the SRAM edges (global_route_settings.tcl), the only overflow left was one track
# at each of 49 SRAM pins on the macros' top edges, where the router counts the routing cell that the edge
# crosses as blocked. The incremental routes accept it too (global_route_settings.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_settings.tcl
# At most three rounds of antenna repair and rerouting after detailed routing, each about ten minutes
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
