SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

-include engine/engine.mk
-include engine/tests/tests.mk
-include grid/grid.mk
-include tests/grid/tests.mk
-include flow/block.mk
-include flow/workload.mk
# the block fragment goes first, because the rounds' rules name its files as prerequisites
-include flow/block_rounds.mk
-include flow/baseline_search.mk
-include flow/rounds.mk
-include flow/result.mk
-include flow/release.mk
-include tests/flow/rounds_tests.mk
-include tests/cases/release1/release1.mk
# the second release's test blocks, each described by a fragment of its own as the user guide says
-include tests/cases/entropy_coder/block.mk
-include tests/cases/image_pipeline_filter/block.mk
-include flow/reset_check.mk
# the deck's targets name every variant's results, so they follow the fragments
-include flow/deck.mk
-include flow/install.mk

# every check of timing, layout, decks and logic but the drop, which is the tool's starting point,
# and the frozen comparison, which needs an edited layout
signoff_start_checks := size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,drc,lvs
signoff_start_checks := $(signoff_start_checks),corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

.PHONY: signoff-ci-reduced
signoff-ci-reduced: start-reduced
	signoff run signoff/image_pipeline_reduced.toml --only $(signoff_start_checks) -j 4 --out build/signoff-ci-reduced

.PHONY: faults ci ci-unit ci-unit-faults ci-start ci-coder ci-round ci-grid checks-outside-ci
faults:
	bash tests/faults/run.sh

# one target a step, so that the first failure stops the run and names the step. The steps of a group
# read nothing that the others make, so they run side by side with their output kept together
ci:
	mkdir -p build
	rm -f build/faults/*.verdict
	$(MAKE) --no-print-directory -j4 --output-sync=recurse ci-unit ci-unit-faults ci-start ci-coder reset-check test-reset-check
	$(MAKE) --no-print-directory workload-reduced
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-round ci-grid
	bash tests/faults/run.sh --verdict

# the engine's tests and its planted faults need no routed block, and each fault builds its own engine
ci-unit:
	$(MAKE) --no-print-directory test-unit 2>&1 | tee build/ci-test-unit.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests build/ci-test-unit.log
	tclsh tests/flow/reach_tests.tcl build/ci-flow-reach
	tclsh tests/flow/clock_pricing_tests.tcl build/ci-flow-clock-pricing 2>&1 | tee build/ci-flow-clock-pricing.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests build/ci-flow-clock-pricing.log
	tclsh tests/flow/clock_load_tests.tcl build/ci-flow-clock-load
	tclsh tests/flow/guard_tests.tcl build/ci-flow-guard 2>&1 | tee build/ci-flow-guard.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests build/ci-flow-guard.log
	tclsh tests/flow/electrical_tests.tcl build/ci-flow-electrical
	tclsh tests/flow/signoff_pending_tests.tcl build/ci-flow-signoff-pending

# the entropy coder's lint and bench take about a minute together
ci-coder:
	$(MAKE) --no-print-directory lint-coder smoke-coder

ci-unit-faults:
	bash tests/faults/run.sh --group unit

ci-start:
	$(MAKE) --no-print-directory start-reduced

# the start and the workload are made once above and left alone here, because remaking the phony start
# runs the stage copy and the floorplan check in the run folder that the other step reads
ci-round:
	$(MAKE) --no-print-directory round-reduced-run ROUND_PREREQUISITES_reduced= 2>&1 | tee build/ci-round-reduced.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh build/ci-round-reduced.log
	tclsh tests/flow/supply_check_tests.tcl build/ci-supply-check \
	  $$(dirname $$(readlink -f build/rounds/round-reduced/handback.odb))
	bash tests/faults/run.sh --group timing

ci-grid:
	$(MAKE) --no-print-directory test-grid GRID_TEST_TARGET=
	bash tests/faults/run.sh --group grid

# checks left out of CI for its time; make -k runs them all
checks-outside-ci: lint smoke signoff-ci-reduced round-reduced-bump test-flow

.PHONY: help
help:
	@echo "make engine test-unit test-grid lint smoke start-reduced round-reduced ci checks-outside-ci"
	@echo "make floorplan-full start-full noise-full baseline-full run-full"
