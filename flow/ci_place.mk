# Global placement in continuous integration (included from the top Makefile)

# Global placement at a fixed four threads, so that it repeats exactly, and so that CI with the function
# checks beside it keeps to eight threads
CI_PLACE_CORES = 4
CI_PLACE_RESULTS = $(FLOW_RESULTS)/$(FLOW_CI_VARIANT)
CI_PLACED_ODB = $(CI_PLACE_RESULTS)/3_3_place_gp.odb

.PHONY: flow-ci-place flow-ci-stops signoff-early-placed test-flow-stops

# The flow's steps 3_1 to 3_3 with the hooks of flow/config.mk, from CI's checked floorplan, then the stops
# Make runs the do- steps one after another only without a job server, hence -j1.
flow-ci-place: flow-floorplan-check
	$(ORFS) -j1 ARRANGEMENT=$(FLOW_CHECK_ARRANGEMENT) FLOW_VARIANT=$(FLOW_CI_VARIANT) NUM_CORES=$(CI_PLACE_CORES) \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory flow-ci-stops

# Stop on an illegal macro or a cell in the keep-out (scripts/check_floorplan.tcl), and on a constraint that
# matches nothing, an unconstrained endpoint or a supply pin on no net (scripts/check_placed.tcl)
flow-ci-stops:
	CHECK_STAGE=global_place CHECK_ODB=$(CI_PLACED_ODB) CHECK_CONFIG=flow/config.mk \
		openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl
	CHECK_ODB=$(CI_PLACED_ODB) openroad -threads 1 -no_init -exit scripts/check_placed.tcl

# Sign-off's early run on the placed database: constraints in every mode and corner, and the taps
signoff-early-placed:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(CI_PLACED_ODB) --out build/signoff/early

# Each stop on a bad input, where it must fail with its own message (tests/cases/flow_stops)
test-flow-stops:
	PLACED_ODB=$(CI_PLACED_ODB) tests/checks/flow_stops.sh
