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

.PHONY: help
help:
	@echo "make engine test-unit test-grid lint smoke start-reduced round-reduced ci"
	@echo "make floorplan-full start-full noise-full baseline-full run-full"
