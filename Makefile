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
-include flow/rounds.mk
-include flow/block_rounds.mk

.PHONY: faults ci
faults:
	bash tests/faults/run.sh

# one target a step, so that the first failure stops the run and names the step
ci:
	$(MAKE) --no-print-directory lint
	$(MAKE) --no-print-directory smoke
	$(MAKE) --no-print-directory test-unit
	$(MAKE) --no-print-directory start-reduced
	$(MAKE) --no-print-directory signoff-start-reduced
	$(MAKE) --no-print-directory test-grid
	$(MAKE) --no-print-directory round-reduced
	$(MAKE) --no-print-directory test-flow
	$(MAKE) --no-print-directory faults

.PHONY: help
help:
	@echo "make engine test-unit test-grid lint smoke start-reduced round-reduced ci"
	@echo "make floorplan-full start-full noise-full baseline-full run-full"
