# Layout of revision 2, a functional ECO on Release 1.7's final database (included from the top Makefile)

REV2_VARIANT = $(ROUTE_ARRANGEMENT)_rev2
REV2_SYNTH = $(FLOW_RESULTS)/rev2_synth
REV2_RESULTS = $(FLOW_RESULTS)/$(REV2_VARIANT)
REV2_REPORTS = $(FLOW_REPORTS)/$(REV2_VARIANT)
REV2_LOGS = $(FLOW_WORK)/logs/sky130hd/$(FLOW_DESIGN)/$(REV2_VARIANT)
BASE_RESULTS = $(FLOW_RESULTS)/$(ROUTE_ARRANGEMENT)_final
REV2_ORFS = $(ROUTE_ORFS) FLOW_VARIANT=$(REV2_VARIANT)

.PHONY: eco-rev2-synth eco-rev2 eco-rev2-patch eco-rev2-repair eco-rev2-finish eco-rev2-image

# Synthesis of the patched copy with the same script and settings as Release 1.7's
eco-rev2-synth: eco-rev2-tree grade flow-lef flow-lib
	$(ORFS) FLOW_VARIANT=rev2_synth VERILOG_FILES="$$(ls $(CURDIR)/$(REV2_TREE)/rtl/*.v | sort | tr '\n' ' ')" synth

# The whole ECO from Release 1.7's final database: the functional patch and its routes, one repair round
# with extracted parasitics, then the finish and GDS
eco-rev2: eco-rev2-synth
	rm -rf $(REV2_RESULTS) $(REV2_REPORTS) $(REV2_LOGS)
	$(MAKE) --no-print-directory eco-rev2-patch
	$(MAKE) --no-print-directory eco-rev2-repair
	$(MAKE) --no-print-directory eco-rev2-finish

# Find the registers that the patch changes by proof and write their cones from the patched netlist
# (eco/cones.py); copy the cones into the start database, sweep the dead gates, place and route the changed
# nets (eco/function_patch.tcl); then the routes of a round: trunks, antennas, fill
REV2_PATCH = $(CURDIR)/build/eco/rev2_patch.json
REV2_LIBERTY = $(GRADE_WORK)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach sram,$(SRAM_NAMES),$(GRADE_WORK)/$(sram)__ss_100C_1v60.lib)
eco-rev2-patch:
	mkdir -p $(REV2_RESULTS)
	cp -p $(REV2_SYNTH)/1_* $(REV2_RESULTS)/
	$(PYTHON) eco/cones.py --old $(FLOW_RESULTS)/synth/1_2_yosys.v --new $(REV2_SYNTH)/1_2_yosys.v \
		--liberty $(REV2_LIBERTY) --work build/eco/rev2_cones --out $(REV2_PATCH)
	ECO_PATCH=$(REV2_PATCH) ECO_START=$(BASE_RESULTS)/6_final.odb $(REV2_ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) \
		run RUN_SCRIPT=$(CURDIR)/eco/function_patch.tcl RUN_LOG_NAME_STEM=5_0_function_patch
	$(MAKE) --no-print-directory flow-eco-route ROUTE_VARIANT=$(REV2_VARIANT) ROUND=0

# One repair round (design rules, setup, hold) with the flow's extraction, every start cell kept in place
eco-rev2-repair:
	$(MAKE) --no-print-directory flow-eco-round ROUTE_VARIANT=$(REV2_VARIANT) ROUND=1 \
		ECO_SCRIPT=$(CURDIR)/eco/repair.tcl ECO_START=$(BASE_RESULTS)/6_final.odb

eco-rev2-finish:
	$(MAKE) --no-print-directory flow-finish ROUTE_VARIANT=$(REV2_VARIANT)
	$(MAKE) --no-print-directory eco-rev2-image

# The start cells that the ECO removed, resized or moved (it stops on a moved one), and a picture of the
# ECO's cells on the routed layout for the run records
eco-rev2-image:
	mkdir -p $(REV2_REPORTS)
	set -o pipefail; COMPARE_START=$(BASE_RESULTS)/6_final.odb COMPARE_RESULT=$(REV2_RESULTS)/6_final.odb \
		COMPARE_LIST=$(REV2_REPORTS)/eco_cells.txt openroad -no_init -threads 2 -exit eco/compare_start.tcl \
		| tee $(REV2_REPORTS)/compare_start.txt
	$(FLOW_PYTHON) eco/eco_image.py $(REV2_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
		$(REV2_REPORTS)/eco_cells.txt runs/eco/rev2_cells.png

# The functional patch must stop, naming the register, on revision 2 with drop_count's hold coded as an
# enable (tests/cases/eco/rev2_enable.patch): synthesis names those registers $_DFFE_PN0P_, which Release
# 1.7's database lacks. The patched copy is synthesized in a build folder of its own.
ENABLE_WORK = build/eco/rev2_enable
.PHONY: test-eco-stop test-eco-compare
test-eco-stop:
	rm -rf $(ENABLE_WORK)
	mkdir -p $(ENABLE_WORK)/tree
	set -o pipefail; git archive HEAD | tar -x -C $(ENABLE_WORK)/tree
	patch -p1 --fuzz=0 -d $(ENABLE_WORK)/tree < tests/cases/eco/rev2_enable.patch
	$(MAKE) --no-print-directory -C $(ENABLE_WORK)/tree synth
	$(PYTHON) eco/cones.py --old $(FLOW_RESULTS)/synth/1_2_yosys.v \
		--new $(ENABLE_WORK)/tree/build/flow/results/sky130hd/baq_rc/synth/1_2_yosys.v \
		--liberty $(REV2_LIBERTY) --work $(ENABLE_WORK)/cones --out $(CURDIR)/$(ENABLE_WORK)/patch.json
	if ECO_PATCH=$(CURDIR)/$(ENABLE_WORK)/patch.json ECO_START=$(BASE_RESULTS)/6_final.odb \
		$(ROUTE_ORFS) FLOW_VARIANT=$(ROUTE_ARRANGEMENT)_rev2_enable run \
		RUN_SCRIPT=$(CURDIR)/eco/function_patch.tcl RUN_LOG_NAME_STEM=5_0_function_patch \
		> $(ENABLE_WORK)/function_patch.log 2>&1; then \
		echo "test-eco-stop: the functional patch went on with registers that the database lacks"; exit 1; fi
	grep 'FLW-0941.*drop_count\[0\]\$$_DFFE_PN0P_' $(ENABLE_WORK)/function_patch.log
	echo "test-eco-stop: the functional patch stopped on the enable register, as it must"

# The comparison with the start database must stop on a copy of revision 2's final layout with one start
# cell moved by a site (tests/checks/eco_moved_cell.tcl)
test-eco-compare:
	mkdir -p build/eco/compare_test
	SOURCE_ODB=$(REV2_RESULTS)/6_final.odb BAD_ODB=build/eco/compare_test/moved.odb \
		openroad -no_init -threads 1 -exit tests/checks/eco_moved_cell.tcl
	if COMPARE_START=$(BASE_RESULTS)/6_final.odb COMPARE_RESULT=build/eco/compare_test/moved.odb \
		openroad -no_init -threads 1 -exit eco/compare_start.tcl > build/eco/compare_test/compare.log 2>&1; then \
		echo "test-eco-compare: the comparison passed a moved start cell"; exit 1; fi
	grep 'FLW-0951' build/eco/compare_test/compare.log
	echo "test-eco-compare: the comparison stopped on the moved start cell, as it must"
