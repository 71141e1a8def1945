export PLATFORM = asap7
export DESIGN_NAME = image_pipeline
export CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(CASE_DIR)/rtl/, image_pipeline_config.sv synchronizer.sv \
  reset_synchronizer.sv async_fifo.sv register_crossing.sv line_buffer.sv image_pipeline.sv) \
  $(RAM_VERILOG)
export SDC_FILE = $(CASE_DIR)/constraints/image_pipeline.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# mapping aims at the shortest delay, with no target taken from the processing period, so the netlist
# stays the same while the period is tuned
export ABC_CLOCK_PERIOD_IN_PS =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(RAM).lib

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(CASE_DIR)/flow/macro_place.tcl
export POST_FLOORPLAN_TCL = $(CASE_DIR)/flow/dont_touch.tcl
export POST_PDN_TCL = $(CASE_DIR)/flow/bumps.tcl

# placement and repair: the setup margin makes repair work the worst paths down to what the netlist
# allows, and the end percentage keeps its run time in bounds
export SETUP_SLACK_MARGIN = 100
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 20

# clock tree: repair waits until the port budgets are read against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CASE_DIR)/flow/post_cts.tcl
export BLOCK_SDC = $(SDC_FILE)
