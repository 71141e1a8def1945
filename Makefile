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
-include flow/rounds.mk
-include flow/result.mk
-include flow/release.mk
-include tests/flow/rounds_tests.mk

# every check of timing, layout, decks and logic but the drop, which is the tool's starting point,
# and the frozen comparison, which needs an edited layout
signoff_start_checks := size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,drc,lvs
signoff_start_checks := $(signoff_start_checks),corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

.PHONY: signoff-ci-reduced
signoff-ci-reduced: start-reduced
	signoff run signoff/image_pipeline_reduced.toml --only $(signoff_start_checks) -j 4 --out build/signoff-ci-reduced

.PHONY: faults ci
faults:
	bash tests/faults/run.sh

# one target a step, so that the first failure stops the run and names the step
ci:
	$(MAKE) --no-print-directory lint
	$(MAKE) --no-print-directory smoke
	$(MAKE) --no-print-directory test-unit 2>&1 | tee build/ci-test-unit.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests build/ci-test-unit.log
	$(MAKE) --no-print-directory start-reduced
	$(MAKE) --no-print-directory signoff-ci-reduced
	$(MAKE) --no-print-directory test-grid
	$(MAKE) --no-print-directory round-reduced-run 2>&1 | tee build/ci-round-reduced.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh build/ci-round-reduced.log
	$(MAKE) --no-print-directory round-reduced-bump
	$(MAKE) --no-print-directory test-flow
	$(MAKE) --no-print-directory faults

.PHONY: help
help:
	@echo "make engine test-unit test-grid lint smoke start-reduced round-reduced ci"
	@echo "make floorplan-full start-full noise-full baseline-full run-full"
