export DESIGN_NICKNAME = image_pipeline_reduced
export RAM = fakeram7_64x21
export RAM_VERILOG =
export VERILOG_DEFINES = -D IMAGE_PIPELINE_REDUCED
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export CORE_UTILIZATION = 59
export PLACE_DENSITY = 0.70
export BUMP_PITCH = 15
export BLOCKAGE_SIZE = 2.5
