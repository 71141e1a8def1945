GRID_TCL := $(CURDIR)/grid/doily.tcl
export GRID_TCL

# stock gcd development database
GRID_DEV_DIR := $(CURDIR)/build/grid-dev
GRID_DEV_ODB := $(GRID_DEV_DIR)/orfs/results/asap7/gcd/base/6_final.odb

.PHONY: grid-dev
grid-dev: $(GRID_DEV_ODB)

$(GRID_DEV_ODB):
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(GRID_DEV_DIR)/orfs FLOW_VARIANT=base NUM_CORES=3
