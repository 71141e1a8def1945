RESET_CHECK_WORK := build/reset-check
RESET_CHECK_TIMEOUT ?= 600
reset_check_variants := full reduced filter coder

# block sources, as linted
reset_check_top_full := image_pipeline
reset_check_top_reduced := image_pipeline
reset_check_top_filter := image_pipeline
reset_check_top_coder := entropy_coder
reset_check_sources_full = $(image_pipeline_rtl)
reset_check_sources_reduced = $(image_pipeline_rtl)
reset_check_sources_filter = $(filter_rtl)
reset_check_sources_coder = $(entropy_coder_rtl)
reset_check_defines_reduced := -D IMAGE_PIPELINE_REDUCED

# the SRAMs are read from their Liberty views as black boxes, as the stock flow reads them
reset_check_macro_full := fakeram7_256x32
reset_check_macro_reduced := fakeram7_64x21
reset_check_macro_filter := fakeram7_256x32
reset_check_macro_coder := fakeram7_256x32

reset_check_allowlist_full := tests/cases/image_pipeline/reset_crossings.tsv
reset_check_allowlist_reduced := tests/cases/image_pipeline/reset_crossings.tsv
reset_check_allowlist_filter := tests/cases/image_pipeline/reset_crossings.tsv
reset_check_allowlist_coder := tests/cases/entropy_coder/reset_crossings.tsv

.PHONY: reset-check test-reset-check $(addprefix reset-check-,$(reset_check_variants))

reset-check: $(addprefix reset-check-,$(reset_check_variants))

# ABC is left out to keep the runs short. It only narrows logic cones, so the paths found without it
# include every path of the mapped netlist
$(RESET_CHECK_WORK)/full/netlist.json $(RESET_CHECK_WORK)/reduced/netlist.json: $(image_pipeline_rtl)
$(RESET_CHECK_WORK)/filter/netlist.json: $(filter_rtl)
$(RESET_CHECK_WORK)/coder/netlist.json: $(entropy_coder_rtl)

$(RESET_CHECK_WORK)/%/netlist.json: flow/reset_check.mk
	mkdir -p $(@D)
	rm -f $@
	timeout $(RESET_CHECK_TIMEOUT) yosys -q -l $(@D)/yosys.log -p "\
	  read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/$(reset_check_macro_$*).lib; \
	  read_slang --compat=vcs --ignore-assertions $(reset_check_defines_$*) --top $(reset_check_top_$*) \
	    $(reset_check_sources_$*); \
	  synth -flatten -noabc -top $(reset_check_top_$*); \
	  write_json $@.partial" || { tail -20 $(@D)/yosys.log; exit 1; }
	grep "^End of script" $(@D)/yosys.log
	mv $@.partial $@

$(addprefix reset-check-,$(reset_check_variants)): reset-check-%: $(RESET_CHECK_WORK)/%/netlist.json
	python3 flow/reset_crossings.py $< --top $(reset_check_top_$*) --allowlist $(reset_check_allowlist_$*) \
	  | tee $(RESET_CHECK_WORK)/$*/crossings.txt; test $${PIPESTATUS[0]} -eq 0

test-reset-check:
	bash tests/reset_check/run.sh $(RESET_CHECK_WORK)/test
