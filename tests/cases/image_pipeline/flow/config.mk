export DESIGN_NICKNAME = image_pipeline
export RAM = fakeram7_256x32
export RAM_VERILOG = $(PLATFORM_DIR)/verilog/fakeram7_256x32.sv
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export CORE_UTILIZATION = 61
export PLACE_DENSITY = 0.70
export BUMP_PITCH = 45
export BLOCKAGE_SIZE = 10
