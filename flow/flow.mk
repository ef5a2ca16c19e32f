# Physical flow of baq_rc through placement (included from the top Makefile)

# Four threads a step unless told otherwise (make layout places at PLACE_CORES)
FLOW_CORES ?= 4
FLOW_WORK = $(CURDIR)/build/flow
FLOW_ARRANGEMENTS = bands
FLOW_DESIGN ?= baq_rc
SRAM_LEF_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) DESIGN_NICKNAME=$(FLOW_DESIGN)

# The skeleton stands in for the RTL while the units are written
ifeq ($(FLOW_DESIGN),skeleton)
ORFS += VERILOG_FILES=$(FLOW_WORK)/skeleton/skeleton.v SDC_FILE=$(FLOW_WORK)/skeleton/skeleton.sdc
endif

FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/$(FLOW_DESIGN)
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/$(FLOW_DESIGN)

.PHONY: flow-lef flow-lib flow-synth flow-place

# SRAM LEFs with antenna gate area
FLOW_LEFS = $(foreach sram,$(SRAM_NAMES),$(FLOW_WORK)/lef/$(sram).lef)
flow-lef: $(FLOW_LEFS)
$(FLOW_WORK)/lef/%.lef: $(SRAM_LEF_DIR)/%.lef flow/antenna_lef.py
	python3 flow/antenna_lef.py --out $(FLOW_WORK)/lef $<

# SRAM Liberty views for placement and later stages, without the address and mask pin limit
GRADE_WORK = $(CURDIR)/build/grade
FLOW_LIBS = $(foreach sram,$(SRAM_NAMES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(FLOW_WORK)/lib/$(sram)__$(corner).lib))
flow-lib: $(FLOW_LIBS)
$(FLOW_WORK)/lib/%.lib: $(GRADE_WORK)/%.lib flow/sram_liberty.py
	python3 flow/sram_liberty.py --out $(FLOW_WORK)/lib $<

# Synthesis, copied into each flow variant
flow-synth: flow-lef flow-lib
	$(ORFS) FLOW_VARIANT=synth synth

# KLayout's Python module draws the placement picture
FLOW_PYTHON = $(or $(PYTHON_EXE),python3)

# Floorplan, placement and placement repair of one arrangement, then its figures, picture and check
define flow_arrangement
.PHONY: flow-place-$(1) flow-report-$(1) flow-check-$(1)
flow-place-$(1): flow-synth flow-lib
	mkdir -p $(FLOW_RESULTS)/$(1)
	cp -p $(FLOW_RESULTS)/synth/1_* $(FLOW_RESULTS)/$(1)/
	$(ORFS) ARRANGEMENT=$(1) do-floorplan do-place do-3_6_place_repair_timing
	$(MAKE) --no-print-directory flow-report-$(1) flow-check-$(1)

flow-report-$(1):
	$(ORFS) ARRANGEMENT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place
	$(FLOW_PYTHON) flow/place_image.py $(FLOW_REPORTS)/$(1)/place_outlines.txt $(FLOW_REPORTS)/$(1)/placed.png

flow-check-$(1):
	CHECK_ODB=$(FLOW_RESULTS)/$(1)/3_6_place_repair_timing.odb CHECK_CONFIG=flow/config.mk \
		openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl
endef
$(foreach arrangement,$(FLOW_ARRANGEMENTS),$(eval $(call flow_arrangement,$(arrangement))))

flow-place: $(addprefix flow-place-,$(FLOW_ARRANGEMENTS))

# The floorplan check must fail on a copy of the placed design with a cell moved into the keep-out
FLOW_CHECK_ARRANGEMENT ?= bands
FLOW_CHECK_TEST = $(FLOW_WORK)/check_test
.PHONY: flow-check-test
flow-check-test:
	mkdir -p $(FLOW_CHECK_TEST)
	SOURCE_ODB=$(FLOW_RESULTS)/$(FLOW_CHECK_ARRANGEMENT)/3_6_place_repair_timing.odb \
		BAD_ODB=$(FLOW_CHECK_TEST)/keepout_cell.odb \
		openroad -threads 1 -no_init -exit scripts/check_floorplan_test.tcl
	if CHECK_ODB=$(FLOW_CHECK_TEST)/keepout_cell.odb CHECK_CONFIG=flow/config.mk \
		CHECK_NETLIST=$(FLOW_RESULTS)/$(FLOW_CHECK_ARRANGEMENT)/1_2_yosys.v \
		openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl > $(FLOW_CHECK_TEST)/check.log; then \
		echo "flow-check-test: the check passed a cell in the keep-out"; exit 1; fi
	grep "FAIL keepout_instances" $(FLOW_CHECK_TEST)/check.log
	echo "flow-check-test: the check failed on the cell in the keep-out, as it must"

# The floorplan check must fail on a copy of the routed design with a met2 wire in the keep-out
.PHONY: flow-check-wire-test
flow-check-wire-test:
	mkdir -p $(FLOW_CHECK_TEST)
	SOURCE_ODB=$(LAYOUT_RESULTS)/6_final.odb BAD_ODB=$(FLOW_CHECK_TEST)/keepout_wire.odb BAD_KIND=wire \
		openroad -threads 1 -no_init -exit scripts/check_floorplan_test.tcl
	if CHECK_ODB=$(FLOW_CHECK_TEST)/keepout_wire.odb CHECK_CONFIG=flow/config.mk \
		CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v \
		openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl > $(FLOW_CHECK_TEST)/wire_check.log; then \
		echo "flow-check-wire-test: the check passed a wire in the keep-out"; exit 1; fi
	grep "FAIL keepout_wiring" $(FLOW_CHECK_TEST)/wire_check.log
	echo "flow-check-wire-test: the check failed on the wire in the keep-out, as it must"

# Floorplan of the chosen arrangement from the synthesized netlist, held to the floorplan and scan targets
# (continuous integration; chains are judged on the placed database by flow-check-ARRANGEMENT)
FLOW_CI_VARIANT = $(FLOW_CHECK_ARRANGEMENT)_ci
.PHONY: flow-floorplan-check
flow-floorplan-check: flow-synth flow-lib
	mkdir -p $(FLOW_RESULTS)/$(FLOW_CI_VARIANT)
	cp -p $(FLOW_RESULTS)/synth/1_* $(FLOW_RESULTS)/$(FLOW_CI_VARIANT)/
	$(ORFS) ARRANGEMENT=$(FLOW_CHECK_ARRANGEMENT) FLOW_VARIANT=$(FLOW_CI_VARIANT) do-floorplan
	CHECK_STAGE=floorplan CHECK_ODB=$(FLOW_RESULTS)/$(FLOW_CI_VARIANT)/2_floorplan.odb CHECK_CONFIG=flow/config.mk \
		openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl

# Clock tree, routing and finishing of the chosen arrangement, from its repaired placement
ROUTE_ARRANGEMENT ?= bands
ROUTE_VARIANT ?= $(ROUTE_ARRANGEMENT)_final
ROUTE_CORES ?= 8
ROUTE_RESULTS = $(FLOW_WORK)/results/sky130hd/$(FLOW_DESIGN)/$(ROUTE_VARIANT)
ROUTE_REPORTS = $(FLOW_WORK)/reports/sky130hd/$(FLOW_DESIGN)/$(ROUTE_VARIANT)
ROUTE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(ROUTE_CORES) DESIGN_NICKNAME=$(FLOW_DESIGN) \
	ARRANGEMENT=$(ROUTE_ARRANGEMENT) FLOW_VARIANT=$(ROUTE_VARIANT)

# The layout that sign-off, the own checks and the hand-off views read
LAYOUT_RESULTS = $(ROUTE_RESULTS)
LAYOUT_REPORTS = $(ROUTE_REPORTS)
LAYOUT_CONFIG = signoff/baq_rc.toml

.PHONY: flow-route flow-route-start flow-cts flow-grt flow-detail-route flow-finish

# Start from the arrangement's placement after its timing repair
flow-route-start:
	mkdir -p $(ROUTE_RESULTS)
	cp -p $(FLOW_RESULTS)/$(ROUTE_ARRANGEMENT)/1_* $(ROUTE_RESULTS)/
	cp -p $(FLOW_RESULTS)/$(ROUTE_ARRANGEMENT)/3_place.sdc $(ROUTE_RESULTS)/3_place.sdc
	cp -p $(FLOW_RESULTS)/$(ROUTE_ARRANGEMENT)/3_6_place_repair_timing.odb $(ROUTE_RESULTS)/3_place.odb

# The tree step's own metrics show slack from before the repair in POST_CTS_TCL, so they are skipped there
flow-cts:
	$(ROUTE_ORFS) SKIP_REPORT_METRICS=1 do-cts

# The global-route step's own metrics are skipped too: corner_views.tcl reports the final timing. The
# antenna repair follows in a session of its own (flow/antenna_repair.tcl).
flow-grt:
	$(ROUTE_ORFS) SKIP_REPORT_METRICS=1 do-grt
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_antennas

# Detailed routing: the clock trunks by themselves on met3 and met4 (flow/trunk_route.tcl, 8 threads), the
# block around them at twelve threads (flow/detail_route.tcl), then up to five rounds of antenna repair
# (flow/route_antennas.tcl). A round that finds a violation writes 5_2_route_repaired.odb, and the two
# route steps run again on it: the trunk nets that lost their wires by themselves, then the rest. A trunk
# net routed again by itself may break the rule at another of its pins: on the global-route database of
# Release 1.6 one trunk net got a diode in each of rounds 1 to 4, and round 5 found no violation.
DETAIL_ROUTE_CORES ?= 12
ANTENNA_ROUNDS = 1 2 3 4 5
flow-detail-route:
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_trunks
	$(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl \
		RUN_LOG_NAME_STEM=5_2_route
	for round in $(ANTENNA_ROUNDS); do \
		ANTENNA_ROUND=$$round $(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) run \
			RUN_SCRIPT=$(CURDIR)/flow/route_antennas.tcl RUN_LOG_NAME_STEM=5_2_route_antennas_$$round || exit 1; \
		test -f $(ROUTE_RESULTS)/5_2_route_repaired.odb || continue; \
		TRUNK_ROUTE_INPUT=5_2_route_repaired.odb TRUNK_ROUTE_OUTPUT=5_2_trunks_antennas_$$round.odb \
			$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl \
			RUN_LOG_NAME_STEM=5_2_trunks_antennas_$$round || exit 1; \
		DETAIL_ROUTE_INPUT=5_2_route_repaired.odb DETAIL_ROUTE_TRUNKS=5_2_trunks_antennas_$$round.odb \
			DETAIL_ROUTE_DRC=5_2_route_antennas_$${round}_drc.rpt $(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) \
			run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route_antennas_$${round}_route \
			|| exit 1; \
	done
	$(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc

# Repair round on the routed database with extracted parasitics, and a route of what it changed
# (flow/eco.tcl); it writes 5_route.odb again and keeps its input as 5_route_before_eco.odb. It holds the
# clock trunk wires as fixed wires while it routes; the trunk nets it changed are then routed again
# (flow/eco_trunks.tcl), by themselves on met3 and met4 (flow/trunk_route.tcl), and the block around all
# trunk wires (flow/detail_route.tcl). Up to five antenna rounds follow, each as in the detailed-route
# stage: flow/route_antennas.tcl writes 5_route_repaired.odb when it finds a violation, and the two route
# steps run again on it; the first round without a violation ends them. flow/eco_fill.tcl then places the
# fillers again.
.PHONY: flow-eco
# Four rounds: each repairs what the routes of the round before left. On the layout of commit f079c11 the
# flow's extraction after round 1 read -0.46 ns of setup at ss, and -0.04 ns after round 2. A round that
# splits long nets along their routes (flow/eco.tcl), run as a third round on the release layout, took the
# slew faults in the flow's extraction from 231 to 32, most of those left between 0.75 and 0.85 ns.
# A fifth round splits the clock trunk nets still over the slew limit (flow/eco.tcl): on the layout of run A
# of Release 1.2 one trunk net was left after round 4, and such a round cleared it.
# A sixth and a seventh round followed on run S, whose five rounds had read the layout with every via as a
# short (flow/eco_extract.tcl now sets the kit's cut resistances): sign-off found setup, slew and clock-pin
# transition misses there that the rounds had not seen. The sixth round repaired setup and the clock pins;
# the seventh repairs slew with a margin, splits nets of 100 um of route and more, and routes a local trunk
# net without its rule. An eighth round gives the clock loads that a net's route takes round an SRAM row a
# driver copy at the row's channel (flow/clock_detours.tcl): on run Z one trunk net's route went round
# u_lb1_o and read 0.508 ns at ss against the clock limit of 0.40 ns.
ECO_ROUNDS = 1 2 3 4 5 6 7 8
export ECO_CLOCK_SPLIT_ROUNDS = 5
export ECO_CLOCK_DETOUR_ROUNDS = 8
flow-eco:
	for round in $(ECO_ROUNDS); do \
		$(MAKE) --no-print-directory flow-eco-round ROUND=$$round || exit 1; \
	done

# One round ROUND: extraction and the round's script (ECO_SCRIPT), then its routes. A functional ECO runs its
# own script first and then only the routes (eco/layout.mk, which runs at commit 8d841fb).
ECO_SCRIPT ?= $(CURDIR)/flow/eco.tcl
.PHONY: flow-eco-round flow-eco-route
flow-eco-round:
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$(ROUND)
	ECO_ROUND=$(ROUND) $(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) run RUN_SCRIPT=$(ECO_SCRIPT) \
		RUN_LOG_NAME_STEM=5_4_eco_$(ROUND)
	$(MAKE) --no-print-directory flow-eco-route ROUND=$(ROUND)

# The trunk nets that the round changed or that the clock-trunk report finds off met3 and met4 in the
# round's input, routed again by themselves and then the block around them; the antenna rounds; the
# fillers. The report fails whenever it finds an exception, so its exit status is not read here:
# flow/eco_trunks.tcl stops unless the report file holds its summary line.
flow-eco-route:
	rm -f $(ROUTE_RESULTS)/5_route_trunks_input.odb $(ROUTE_REPORTS)/5_5_trunk_report_$(ROUND).txt
	CHECK_ODB=$(ROUTE_RESULTS)/5_route_before_eco.odb CHECK_REPORT=$(ROUTE_REPORTS)/5_5_trunk_report_$(ROUND).txt \
		openroad -no_init -threads 2 -exit scripts/report_clock_trunks.tcl || true
	ECO_TRUNK_REPORT=$(ROUTE_REPORTS)/5_5_trunk_report_$(ROUND).txt $(ROUTE_ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_trunks.tcl RUN_LOG_NAME_STEM=5_5_trunks_$(ROUND)
	if test -f $(ROUTE_RESULTS)/5_route_trunks_input.odb; then \
		TRUNK_ROUTE_INPUT=5_route_trunks_input.odb TRUNK_ROUTE_OUTPUT=5_5_trunks_$(ROUND).odb \
			$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl \
			RUN_LOG_NAME_STEM=5_5_trunks_$(ROUND)_alone || exit 1; \
		DETAIL_ROUTE_INPUT=5_route_trunks_input.odb DETAIL_ROUTE_TRUNKS=5_5_trunks_$(ROUND).odb \
			DETAIL_ROUTE_SDC=5_route.sdc DETAIL_ROUTE_OUTPUT=5_route.odb \
			DETAIL_ROUTE_DRC=5_5_trunks_$(ROUND)_drc.rpt $(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) \
			run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_5_trunks_$(ROUND)_route \
			|| exit 1; \
	fi
	for antenna in $(ANTENNA_ROUNDS); do \
		ANTENNA_ROUND=$(ROUND)_$$antenna ROUTE_ANTENNAS_INPUT=5_route.odb ROUTE_ANTENNAS_SDC=5_route.sdc \
			ROUTE_ANTENNAS_OUTPUT=5_route_repaired.odb $(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) run \
			RUN_SCRIPT=$(CURDIR)/flow/route_antennas.tcl RUN_LOG_NAME_STEM=5_6_antennas_$(ROUND)_$$antenna \
			|| exit 1; \
		test -f $(ROUTE_RESULTS)/5_route_repaired.odb || break; \
		TRUNK_ROUTE_INPUT=5_route_repaired.odb TRUNK_ROUTE_OUTPUT=5_6_trunks_$(ROUND)_$$antenna.odb \
			$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl \
			RUN_LOG_NAME_STEM=5_6_trunks_$(ROUND)_$$antenna || exit 1; \
		DETAIL_ROUTE_INPUT=5_route_repaired.odb DETAIL_ROUTE_TRUNKS=5_6_trunks_$(ROUND)_$$antenna.odb \
			DETAIL_ROUTE_SDC=5_route.sdc DETAIL_ROUTE_OUTPUT=5_route.odb \
			DETAIL_ROUTE_DRC=5_6_antennas_$(ROUND)_$${antenna}_drc.rpt $(ROUTE_ORFS) \
			NUM_CORES=$(DETAIL_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl \
			RUN_LOG_NAME_STEM=5_6_antennas_$(ROUND)_$${antenna}_route || exit 1; \
	done
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_7_eco_fill_$(ROUND)

# The router's check of the whole block after the last ECO round, with every trunk wire at its full width
# (flow/route_check.tcl); the nets that its markers name are routed again (flow/route_clean.tcl) and the
# block is checked again, which then fails on any marker
.PHONY: flow-route-clean
flow-route-clean:
	rm -f $(ROUTE_RESULTS)/5_8_route_clean_nets.txt $(ROUTE_RESULTS)/5_8_route_clean_nets_after.txt
	ROUTE_CHECK_REPORT=5_8_route_check.rpt ROUTE_CHECK_NETS=5_8_route_clean_nets.txt \
		$(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl \
		RUN_LOG_NAME_STEM=5_8_route_check
	if test -s $(ROUTE_RESULTS)/5_8_route_clean_nets.txt; then \
		ROUTE_CLEAN_NETS=5_8_route_clean_nets.txt $(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) run \
			RUN_SCRIPT=$(CURDIR)/flow/route_clean.tcl RUN_LOG_NAME_STEM=5_8_route_clean || exit 1; \
		ROUTE_CHECK_REPORT=5_8_route_check_after.rpt ROUTE_CHECK_NETS=5_8_route_clean_nets_after.txt \
			ROUTE_CHECK_FINAL=1 $(ROUTE_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) run \
			RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl RUN_LOG_NAME_STEM=5_8_route_check_after || exit 1; \
	fi

flow-finish:
	$(ROUTE_ORFS) do-finish do-gds

flow-route: flow-route-start
	$(MAKE) --no-print-directory flow-cts flow-grt flow-detail-route flow-eco flow-route-clean flow-finish \
		flow-route-image

# Routed layout picture for the run records
.PHONY: flow-route-image
flow-route-image:
	$(FLOW_PYTHON) flow/route_image.py $(ROUTE_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
		runs/route/baq_rc_routed.png

# Hand-off views of the final block in build/handoff: GDS, LEF abstract, netlist with its diodes, the SDC of
# each mode, and SPEF and Liberty for each corner. Each corner is read in sessions of its own, since with
# several corners loaded the fast view gets the slow corner's delays. The first session of a corner extracts its SPEF and writes
# the reports; the second, without the SDC's driving cells, writes the delays with the long-life derates
# built in as annotated delays, checks them port by port against set_timing_derate, and writes the Liberty
# view from them.
HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_REPORTS = $(LAYOUT_REPORTS)/final
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_ENV = FLOW_DIR=$(CURDIR)/flow GRADE_DIR=$(GRADE_WORK) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	FUNC_SDC_FILE=$(CURDIR)/constraints/baq_rc_func.sdc CONSTRAINTS_DIR=$(CURDIR)/constraints \
	VIEW_ODB=$(LAYOUT_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_DIR) VIEW_REPORT_DIR=$(HANDOFF_REPORTS) \
	VIEW_WORK=$(CURDIR)/build/handoff_work

.PHONY: handoff handoff-block $(addprefix handoff-,$(HANDOFF_CORNERS))

handoff: handoff-block $(addprefix handoff-,$(HANDOFF_CORNERS))

# block_views.tcl writes the netlist with its antenna diodes, which the flow's 6_final.v leaves out and the
# SPEF names, and the LEF abstract with the keep-out open below met4
handoff-block:
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_DIR)/baq_rc.gds
	$(VIEW_ENV) openroad -threads 1 -no_init -exit flow/block_views.tcl

# The abstract leaves the keep-out open below met4 and keeps every pin on its edge, and the SDCs name no file
# of an installed tool; each check also runs on bad copies, where it must fail
.PHONY: handoff-checks handoff-docs
handoff-checks:
	python3 scripts/check_lef.py $(HANDOFF_DIR)/baq_rc.lef --figures $(HANDOFF_REPORTS)/figures.txt \
		--selftest build/handoff_work/bad_lef
	python3 scripts/check_sdc.py $(HANDOFF_DIR)/baq_rc_func.sdc $(HANDOFF_DIR)/baq_rc_shift.sdc \
		--selftest build/handoff_work/bad_sdc

# The LEF excerpt under runs/handoff and the pin table of doc/integration.rst, from the abstract
handoff-docs:
	python3 scripts/lef_excerpt.py $(HANDOFF_DIR)/baq_rc.lef --out runs/handoff/lef.rst
	python3 scripts/pin_table.py $(HANDOFF_DIR)/baq_rc.lef --doc doc/integration.rst

$(addprefix handoff-,$(HANDOFF_CORNERS)): handoff-%:
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_SDC=$(if $(filter ss_%,$*),1,0) \
		openroad -threads 2 -no_init -exit flow/corner_views.tcl
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_SPEF=$(HANDOFF_DIR)/baq_rc_$*.spef VIEW_LIBERTY=1 \
		openroad -threads 2 -no_init -exit flow/corner_views.tcl
