# the workload run on the routed netlist gives the activity for the grid export's currents
workload_stdcell := $(PLATFORM_DIR)/verilog/stdcell
workload_models := $(addprefix $(workload_stdcell)/, asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) flow/workload_cells.sv
workload_design_full := $(IMAGE_PIPELINE)/design.json
workload_design_reduced := $(IMAGE_PIPELINE)/design_reduced.json
workload_defines_reduced := -DIMAGE_PIPELINE_REDUCED
WORKLOAD_SCOPE := workload_top/bench/dut
workload_vcd = $(CURDIR)/build/workload/$(1)/workload.vcd

.PHONY: workload-full workload-reduced
workload-full: build/workload/full/workload.vcd
workload-reduced: build/workload/reduced/workload.vcd

build/workload/full/workload.vcd: $(call image_pipeline_results,full)/6_final.v
build/workload/reduced/workload.vcd: $(call image_pipeline_results,reduced)/6_final.v
# the threshold flavours share one logic model, so every cell is simulated with its RVT twin
build/workload/full/workload.vcd build/workload/reduced/workload.vcd: flow/workload_top.sv flow/workload_cells.sv
	$(eval variant := $(word 3,$(subst /, ,$@)))
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(filter %6_final.v,$^) > $(@D)/netlist.v
	verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
	  --top-module workload_top --Mdir $(@D)/obj -o simulation $(workload_defines_$(variant)) \
	  $(IMAGE_PIPELINE)/rtl/image_pipeline_config.sv $(IMAGE_PIPELINE)/tb/fakeram_models.sv \
	  $(IMAGE_PIPELINE)/tb/image_pipeline_tb.sv $(@D)/netlist.v $(workload_models) flow/workload_top.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	$(@D)/obj/simulation +test=workload \
	  +period_ns=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	  $(workload_design_$(variant))) +vcd=$@.partial > $(@D)/run.log 2>&1 || true
	grep -qx "BENCH PASS" $(@D)/run.log || { echo "workload run on the routed netlist failed: $(@D)/run.log"; exit 1; }
	! grep -q "BENCH FAIL" $(@D)/run.log
	mv $@.partial $@

# the rounds name the trace by its absolute path
$(call workload_vcd,full): build/workload/full/workload.vcd ;
$(call workload_vcd,reduced): build/workload/reduced/workload.vcd ;
