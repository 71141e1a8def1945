GRID_TEST_WORK := build/tests/grid
GRID_TEST_JOBS := 3
GRID_TEST_TIMEOUT ?= 900

# the reduced block's routed database and the inputs of its export
GRID_TEST_TARGET ?= start-reduced
GRID_TEST_RESULTS ?= $(call image_pipeline_results,reduced)
GRID_TEST_ODB ?= $(GRID_TEST_RESULTS)/6_final.odb
GRID_TEST_SDC ?= $(GRID_TEST_RESULTS)/6_final.sdc
GRID_TEST_SPEF_SLOW ?= $(GRID_TEST_RESULTS)/6_final.spef
GRID_TEST_SPEF_TYPICAL ?= $(GRID_TEST_RESULTS)/6_final.spef
GRID_TEST_SPEF_FAST ?= $(GRID_TEST_RESULTS)/6_final.spef
GRID_TEST_VCD ?= $(call workload_vcd,reduced)
GRID_TEST_SCOPE ?= $(WORKLOAD_SCOPE)
GRID_TEST_CONFIG ?= $(IMAGE_PIPELINE)/flow/$(image_pipeline_config_reduced)
GRID_TEST_LAYER ?= grid/doily.tcl
GRID_TEST_ONLY ?=

.PHONY: test-grid
test-grid: $(GRID_TEST_TARGET) workload-reduced
	tclsh tests/grid/run_tests.tcl -work $(GRID_TEST_WORK) -jobs $(GRID_TEST_JOBS) -timeout $(GRID_TEST_TIMEOUT) \
	  -grid_layer $(GRID_TEST_LAYER) -flow_home $(FLOW_HOME) -flow_config $(GRID_TEST_CONFIG) \
	  -odb $(GRID_TEST_ODB) -sdc $(GRID_TEST_SDC) -spef_slow $(GRID_TEST_SPEF_SLOW) \
	  -spef_typical $(GRID_TEST_SPEF_TYPICAL) -spef_fast $(GRID_TEST_SPEF_FAST) \
	  -vcd $(GRID_TEST_VCD) -scope $(GRID_TEST_SCOPE) -only "$(GRID_TEST_ONLY)"
