# Build and test targets of baq_rc

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES = 4
CONFIG = signoff/baq_rc.toml

.PHONY: ci model-test cases-check grade bench unit synth signoff-function signoff-early

# Continuous integration in two branches, which .ci/run runs side by side (make -j2 --output-sync=line ci):
# the function checks, and the layout through global placement with its stops and sign-off's early run
# (flow/ci_place.mk). Each branch is a serial make whose log, in build/ci, is printed when it ends.
CI_BRANCH_function = model-test route-paths-test eco-inputs-test cases-check derate-selftest unit bench bench-late-fill \
	xprop xprop-selftest signoff-function
CI_BRANCH_layout = grade flow-ci-place signoff-early-placed test-flow-stops
.PHONY: ci-function ci-layout
ci: ci-function ci-layout
ci-function ci-layout: ci-%:
	@mkdir -p build/ci
	@echo "ci: the $* branch started at $$(date +%T), its log is build/ci/$*.log"
	@start=$$(date +%s); $(MAKE) --no-print-directory -j1 $(CI_BRANCH_$*) > build/ci/$*.log 2>&1; \
		echo "$$? $$(($$(date +%s) - start))" > build/ci/$*.status
	@cat build/ci/$*.log
	@read status seconds < build/ci/$*.status; \
		echo "ci: the $* branch ended with status $$status after $$((seconds / 60)) min $$((seconds % 60)) s"; \
		exit $$status

# Model tests
model-test:
	$(PYTHON) -m pytest -q model

# The route graph that the ECO rounds split long nets on (flow/route_paths.tcl)
.PHONY: route-paths-test
route-paths-test:
	openroad -no_init -exit tests/checks/route_paths_test.tcl

# The readers of the ECO round's inputs from other tools (flow/eco_inputs.tcl), on good and bad inputs
.PHONY: eco-inputs-test
eco-inputs-test:
	tclsh tests/checks/eco_inputs_test.tcl

# The committed bench vectors equal a fresh output of their generator (tests/cases/xprop, flow_stops, eco and
# eco_inputs hold bad inputs of the checks, which are written by hand)
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -x xprop -x flow_stops -x eco -x eco_inputs tests/cases build/cases

# Long-life grade Liberty views, with the check that rejects a loosened limit
grade: build/grade/grade.txt
build/grade/grade.txt: scripts/longlife_grade.py
	$(PYTHON) scripts/longlife_grade.py --out build/grade --selftest

# The SDF derating that carries the long-life derates into the timing views, on a sample and on unreadable
# delay lines, which it must reject
.PHONY: derate-selftest
derate-selftest:
	$(PYTHON) scripts/derate_sdf.py --selftest

# Unit benches: the transform engine against the model, the fill path, the AHB side and bridge, the line path
unit:
	$(PYTHON) tests/unit/fft_engine/run_bench.py
	$(PYTHON) tests/unit/fill/run.py
	$(PYTHON) tests/unit/ahb/run_bench.py
	$(PYTHON) tests/unit/top/run.py

# Top-level bench, every run of design.json
bench:
	tests/run_bench.sh

# Bench run late_fill, which is not in design.json: a lone packet whose fill holds the rotation just as the
# engines finish, so a line of the burst before it starts more than one line period after the line before
# it. The run checks that start against the interface's bound for this case (6,300 cycles), and fails when
# the fill held no rotation.
.PHONY: bench-late-fill
bench-late-fill:
	tests/run_bench.sh --outside late_fill

# Four-state simulation after each reset alone and after both, and its run on a copy of the RTL with one
# control register's reset removed, where it must fail
.PHONY: xprop xprop-selftest
xprop:
	$(PYTHON) tests/xprop/run_xprop.py
xprop-selftest:
	$(PYTHON) tests/xprop/run_xprop.py --selftest

# Function checks of sign-off: lock, design, bench, coverage and mutants
signoff-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints on the synthesized netlist
signoff-early: synth
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/sky130hd/baq_rc/synth/1_2_yosys.v --out build/signoff/early

synth: grade flow-synth

include flow/flow.mk
include flow/ci_place.mk

# The project's own layout checks (not in CI: they read the layout flow's databases)
# ODB names the database, for example build/flow/results/sky130hd/baq_rc/bands_final/6_final.odb
.PHONY: check-scan-flush check-clock-gates check-clock-tree check-clock-trunks test-checks
check-scan-flush:
	$(PYTHON) scripts/scan_flush.py $(ODB)
check-clock-gates:
	CHECK_ODB=$(ODB) openroad -no_init -threads 2 -exit scripts/check_clock_gates.tcl
check-clock-tree:
	CHECK_ODB=$(ODB) openroad -no_init -threads 2 -exit scripts/check_clock_tree.tcl
check-clock-trunks:
	CHECK_ODB=$(ODB) openroad -no_init -threads 2 -exit scripts/report_clock_trunks.tcl

# The clock-trunk report must fail on a copy of a routed database (ODB) with 25 um of met1 added to the first
# local trunk net that the report finds on it
TRUNK_TEST_DIR = build/checks/clock_trunks_test
.PHONY: check-clock-trunks-test
check-clock-trunks-test:
	mkdir -p $(TRUNK_TEST_DIR)
	CHECK_ODB=$(ODB) CHECK_REPORT=$(TRUNK_TEST_DIR)/source.txt \
		openroad -no_init -threads 2 -exit scripts/report_clock_trunks.tcl > $(TRUNK_TEST_DIR)/source.log
	net=$$(sed -n 's/^report_clock_trunks: [0-9]* local trunk nets without the trunk rule: \([^ ,]*\).*/\1/p' \
		$(TRUNK_TEST_DIR)/source.log); \
	if [ -z "$$net" ]; then echo "check-clock-trunks-test: $(ODB) has no local trunk net"; exit 1; fi; \
	SOURCE_ODB=$(ODB) BAD_ODB=$(TRUNK_TEST_DIR)/local_detour.odb BAD_NET=$$net \
		openroad -threads 1 -no_init -exit scripts/report_clock_trunks_test.tcl
	if CHECK_ODB=$(TRUNK_TEST_DIR)/local_detour.odb CHECK_REPORT=$(TRUNK_TEST_DIR)/local_detour.txt \
		openroad -no_init -threads 2 -exit scripts/report_clock_trunks.tcl > $(TRUNK_TEST_DIR)/local_detour.log; then \
		echo "check-clock-trunks-test: the report passed a local trunk net with a 25 um detour"; exit 1; fi
	grep "exception .* local trunk net: " $(TRUNK_TEST_DIR)/local_detour.log
	echo "check-clock-trunks-test: the report failed on the detour of the local trunk net, as it must"

# The router's own check over a routed database (ODB) with width patches on every trunk wire; a marker
# between a trunk net and another net fails it. Its marker report goes to build/checks/trunk_width.
TRUNK_WIDTH_NAME = $(notdir $(patsubst %/,%,$(dir $(ODB))))_$(notdir $(basename $(ODB)))
.PHONY: check-trunk-width
check-trunk-width:
	mkdir -p build/checks/trunk_width
	CHECK_ODB=$(ODB) CHECK_REPORT=build/checks/trunk_width/$(TRUNK_WIDTH_NAME).rpt \
		openroad -no_init -threads 4 -exit scripts/trunk_width_check.tcl

# The marker guard of the trunk route (flow/trunk_route.tcl) must stop the step with FLW-0895 on a copy of
# the global-route database (GRT_ODB) with met3 and met4 blocked around one trunk driver. The copy and the
# step's files go to a flow variant of their own.
GRT_ODB ?= $(ROUTE_RESULTS)/5_1_grt.odb
TRUNK_GUARD_VARIANT = $(ROUTE_ARRANGEMENT)_trunk_guard
TRUNK_GUARD_RESULTS = $(FLOW_RESULTS)/$(TRUNK_GUARD_VARIANT)
TRUNK_GUARD_LOG = $(FLOW_WORK)/logs/sky130hd/$(FLOW_DESIGN)/$(TRUNK_GUARD_VARIANT)/5_2_trunks.log
.PHONY: trunk-route-guard-test
trunk-route-guard-test: flow-lef flow-lib
	rm -rf $(TRUNK_GUARD_RESULTS)
	mkdir -p $(TRUNK_GUARD_RESULTS)
	SOURCE_ODB=$(GRT_ODB) BAD_ODB=$(TRUNK_GUARD_RESULTS)/5_1_grt.odb \
		openroad -no_init -threads 1 -exit scripts/trunk_route_bad_input.tcl
	if $(ROUTE_ORFS) NUM_CORES=4 FLOW_VARIANT=$(TRUNK_GUARD_VARIANT) run \
		RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_trunks; then \
		echo "trunk-route-guard-test: the trunk route went through with a trunk driver blocked"; exit 1; fi
	grep -E "FLW-0895\] trunk_route: [0-9]+ (router markers left|trunk nets without a wire)" $(TRUNK_GUARD_LOG)
	echo "trunk-route-guard-test: the trunk route stopped on the blocked driver, as it must"

# The check of flow/trunk_route.tcl in a session of its own must stop the step with FLW-0895 on a copy of a
# routed database (TRUNK_CHECK_ODB) with the wire of the trunk net TRUNK_CHECK_NET taken off
# (tests/checks/trunk_wire_off.tcl), where the route of that net by itself ends with a marker between two
# trunk nets that the router's own report leaves out. The copy and the step's files go to a flow variant of
# their own.
TRUNK_CHECK_VARIANT = $(ROUTE_ARRANGEMENT)_trunk_check
TRUNK_CHECK_RESULTS = $(FLOW_RESULTS)/$(TRUNK_CHECK_VARIANT)
TRUNK_CHECK_LOG = $(FLOW_WORK)/logs/sky130hd/$(FLOW_DESIGN)/$(TRUNK_CHECK_VARIANT)/5_5_trunks_alone.log
.PHONY: trunk-check-guard-test
trunk-check-guard-test: flow-lef flow-lib
	rm -rf $(TRUNK_CHECK_RESULTS)
	mkdir -p $(TRUNK_CHECK_RESULTS)
	SOURCE_ODB=$(TRUNK_CHECK_ODB) NET=$(TRUNK_CHECK_NET) BAD_ODB=$(TRUNK_CHECK_RESULTS)/5_route_trunks_input.odb \
		openroad -no_init -threads 1 -exit tests/checks/trunk_wire_off.tcl
	if TRUNK_ROUTE_INPUT=5_route_trunks_input.odb TRUNK_ROUTE_OUTPUT=5_5_trunks.odb $(ROUTE_ORFS) NUM_CORES=4 \
		FLOW_VARIANT=$(TRUNK_CHECK_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl \
		RUN_LOG_NAME_STEM=5_5_trunks_alone; then \
		echo "trunk-check-guard-test: the trunk route passed a route that its check finds markers in"; exit 1; fi
	grep "FLW-0895\] trunk_route: the router's check of 5_5_trunks.odb in a session of its own" $(TRUNK_CHECK_LOG)
	echo "trunk-check-guard-test: the trunk route stopped on the markers of its check, as it must"

# The route check and clean-up step after the ECO rounds (flow-route-clean) on a copy of a routed database
# (ROUTED_ODB, with its 5_route.sdc beside it) with one signal net given a met3 piece 0.15 um from a trunk
# wire (scripts/route_check_bad_input.tcl): the check with ROUTE_CHECK_FINAL=1 must stop with FLW-0957, and
# the step must route the net again and pass. The copy and the step's files go to a flow variant of their
# own.
ROUTED_ODB ?= $(ROUTE_RESULTS)/5_route.odb
ROUTE_CLEAN_TEST_VARIANT = $(ROUTE_ARRANGEMENT)_route_clean_test
ROUTE_CLEAN_TEST_RESULTS = $(FLOW_RESULTS)/$(ROUTE_CLEAN_TEST_VARIANT)
ROUTE_CLEAN_TEST_LOGS = $(FLOW_WORK)/logs/sky130hd/$(FLOW_DESIGN)/$(ROUTE_CLEAN_TEST_VARIANT)
.PHONY: route-clean-test
route-clean-test: flow-lef flow-lib
	rm -rf $(ROUTE_CLEAN_TEST_RESULTS) $(ROUTE_CLEAN_TEST_LOGS) \
		$(FLOW_WORK)/reports/sky130hd/$(FLOW_DESIGN)/$(ROUTE_CLEAN_TEST_VARIANT)
	mkdir -p $(ROUTE_CLEAN_TEST_RESULTS)
	SOURCE_ODB=$(ROUTED_ODB) BAD_ODB=$(ROUTE_CLEAN_TEST_RESULTS)/5_route.odb \
		BAD_NET_FILE=$(ROUTE_CLEAN_TEST_RESULTS)/bad_nets.txt \
		openroad -no_init -threads 1 -exit scripts/route_check_bad_input.tcl
	cp $(dir $(ROUTED_ODB))5_route.sdc $(ROUTE_CLEAN_TEST_RESULTS)/5_route.sdc
	if ROUTE_CHECK_REPORT=5_8_route_check_final.rpt ROUTE_CHECK_NETS=5_8_route_check_final_nets.txt \
		ROUTE_CHECK_FINAL=1 $(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) \
		FLOW_VARIANT=$(ROUTE_CLEAN_TEST_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl \
		RUN_LOG_NAME_STEM=5_8_route_check_final; then \
		echo "route-clean-test: the final route check passed a met3 piece 0.15 um from a trunk wire"; exit 1; fi
	grep -E "FLW-0957\] route_check: [0-9]+ router markers between two nets" \
		$(ROUTE_CLEAN_TEST_LOGS)/5_8_route_check_final.log
	read victim trunk < $(ROUTE_CLEAN_TEST_RESULTS)/bad_nets.txt; \
		grep -F "$$victim" $(ROUTE_CLEAN_TEST_LOGS)/5_8_route_check_final.log | grep -F "$$trunk" | grep met3
	$(MAKE) --no-print-directory flow-route-clean ROUTE_VARIANT=$(ROUTE_CLEAN_TEST_VARIANT)
	echo "route-clean-test: the final check stopped on the fault, and the clean-up step routed it away, as it must"

# The hand-off netlist with each corner's SPEF and each mode's SDC read alone in OpenSTA with the long-life
# views of that corner, one session each, as the chip would read them. It prints the worst setup and hold
# slack of each clock, and fails on a file it cannot read or a clock without a timed path. VIEWS_DIR and
# VIEWS_GRADE name the views and the long-life Liberty folder it reads.
VIEWS_DIR ?= $(HANDOFF_DIR)
VIEWS_GRADE ?= $(GRADE_WORK)
.PHONY: time-handoff-views
time-handoff-views:
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		for mode in func shift; do \
			VIEW_DIR=$(VIEWS_DIR) GRADE_DIR=$(VIEWS_GRADE) CORNER=$$corner MODE=$$mode \
				sta -no_init -no_splash -exit scripts/time_handoff_views.tcl || status=1; \
		done; \
	done; \
	exit $$status

# The own checks on the final layout, with the flow's extracted parasitics for the clock tree, and the
# floorplan check (keep-out, pins, outline) on it
FINAL_ODB = $(LAYOUT_RESULTS)/6_final.odb
.PHONY: layout-checks
layout-checks:
	status=0; \
	$(PYTHON) scripts/scan_flush.py $(FINAL_ODB) --report $(FLOW_REPORTS)/$(ROUTE_ARRANGEMENT)/scan_chains.txt || status=1; \
	CHECK_ODB=$(FINAL_ODB) openroad -no_init -threads 2 -exit scripts/check_clock_gates.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(LAYOUT_RESULTS)/6_final.spef openroad -no_init -threads 2 -exit \
		scripts/check_clock_tree.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) openroad -no_init -threads 2 -exit scripts/report_clock_trunks.tcl || status=1; \
	$(MAKE) --no-print-directory check-clock-slew ODB=$(FINAL_ODB) || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_CONFIG=flow/config.mk openroad -threads 1 -no_init -exit \
		scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Transition on every pin of both clock trees against the SDC's clock-path limit, in both modes at every
# corner, with the parasitics that sign-off extracted from the layout (scripts/check_clock_slew.tcl). It
# runs after sign-off, which writes them; SPEF_DIR names another folder of CORNER.spef files.
SPEF_DIR ?= build/signoff/baq_rc/parasitics
.PHONY: check-clock-slew
check-clock-slew:
	CHECK_ODB=$(ODB) CHECK_SPEF_DIR=$(SPEF_DIR) CHECK_REPORT=build/checks/clock_slew.txt \
		openroad -no_init -threads 2 -exit scripts/check_clock_slew.tcl

# The clock transition check must fail on a copy of a final database (ODB) whose first clk_core leaf with
# eight register clock pins has its driver swapped for the smallest cell of its kind, with the parasitics
# of the unchanged layout (scripts/check_clock_slew_test.tcl), and must name that leaf's pins
SLEW_TEST_DIR = build/checks/clock_slew_test
.PHONY: check-clock-slew-test
check-clock-slew-test:
	mkdir -p $(SLEW_TEST_DIR)
	SOURCE_ODB=$(ODB) BAD_ODB=$(SLEW_TEST_DIR)/weak_leaf.odb \
		openroad -no_init -threads 1 -exit scripts/check_clock_slew_test.tcl | tee $(SLEW_TEST_DIR)/weak_leaf.log
	driver=$$(sed -n 's/^check_clock_slew_test: leaf net .*, driver \([^ ]*\) now .*/\1/p' $(SLEW_TEST_DIR)/weak_leaf.log); \
	if [ -z "$$driver" ]; then echo "check-clock-slew-test: no driver was swapped"; exit 1; fi; \
	if CHECK_ODB=$(SLEW_TEST_DIR)/weak_leaf.odb CHECK_SPEF_DIR=$(SPEF_DIR) CHECK_REPORT=$(SLEW_TEST_DIR)/weak_leaf.txt \
		openroad -no_init -threads 2 -exit scripts/check_clock_slew.tcl > $(SLEW_TEST_DIR)/check.log 2>&1; then \
		echo "check-clock-slew-test: the check passed a leaf driven by a weak cell"; exit 1; fi; \
	grep -q -F "$$driver/" $(SLEW_TEST_DIR)/weak_leaf.txt || { \
		echo "check-clock-slew-test: the check failed without naming a pin of $$driver's net"; exit 1; }; \
	grep "FAIL" $(SLEW_TEST_DIR)/check.log | head -3; \
	echo "check-clock-slew-test: the check failed on the weak leaf driver $$driver, as it must"

# The whole sign-off from a clean checkout: the layout to GDS with its repair rounds on the routed
# database, its hand-off views, sign-off's run with its record and the own checks. It fails when any of
# them fails. Placement runs at eight threads, routing at the counts of flow/flow.mk.
PLACE_CORES = 8
.PHONY: layout signoff own-checks
layout: grade flow-synth
	$(MAKE) --no-print-directory flow-place-bands FLOW_CORES=$(PLACE_CORES)
	$(MAKE) --no-print-directory flow-route

own-checks:
	status=0; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory handoff-checks || status=1; \
	$(MAKE) --no-print-directory flow-check-wire-test || status=1; \
	exit $$status

signoff: layout
	$(MAKE) --no-print-directory signoff-layout

# Sign-off, hand-off views and own checks of the layout in build/. The hand-off views are written while
# sign-off runs, since sign-off reads only the flow's final files.
.PHONY: signoff-layout
signoff-layout:
	status=0; \
	$(MAKE) --no-print-directory handoff > build/handoff.log 2>&1 & handoff=$$!; \
	$(SIGNOFF) run $(LAYOUT_CONFIG) --record || status=1; \
	wait $$handoff || { status=1; cat build/handoff.log; }; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Every committed result from a clean checkout: the CI checks, the placed design, its route with its picture
# and hand-off views, the own checks on the final layout, and the whole sign-off run, recorded in
# runs/signoff.csv
.PHONY: all-results signoff-all
all-results: ci flow-place flow-route handoff layout-checks signoff-all
signoff-all:
	$(SIGNOFF) run $(CONFIG) --record

# Each check on a flow database and on copies with one fault put in, where it must fail
test-checks:
	tests/checks/run_checks.sh
