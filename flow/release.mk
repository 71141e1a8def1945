RELEASE_PITCHES ?= 0.675 2.7
RELEASE_PITCHES_full ?= $(RELEASE_PITCHES)
RELEASE_DIR := build/release
RELEASE_MAKE = $(MAKE) --no-print-directory
release_digest = python3 flow/step_digest.py

# steps side by side: the band's three reroutes, two pitches at a time, and otherwise two steps
RELEASE_JOBS ?= 2
RELEASE_NOISE_JOBS ?= 3
RELEASE_BASELINE_JOBS ?= 2

# the code that every round step reads; the release's own files are read by the summary alone
release_code = Makefile $(sort $(filter-out flow/release.mk flow/release_summary.py flow/step_digest.py,$(wildcard flow/*)) \
  $(wildcard engine/engine.mk engine/src/* grid/*))

# the files named in the plan options, such as the rules table
release_plan_files = $(wildcard $(ROUND_PLAN_ARGS_$(1)))

# a step runs again where its report is gone or the record of what it read differs from the checkout, and a
# step that fails leaves no record. $(1) step, $(2) its record, $(3) its report, $(4) what it read, $(5) what
# it leaves that must go first, $(6) its command
release_step = if $(release_digest) check $(2) --step $(1) --report $(3) $(4); then \
    echo "$(1): made from the same inputs as this checkout, not run again"; \
  else \
    test $$? -eq 1 || exit 1; \
    rm -rf $(2) $(5); \
    $(6) || exit 1; \
    $(release_digest) record $(2) --step $(1) --report $(3) $(4); \
  fi

# a signoff that fails gives the release a figure, so the step goes on; a report without a verdict, or with
# signoff's ERROR for a configuration it cannot read, stops it.
# $(1) the signoff's command, $(2) its report
release_signoff = { $(1) || true; }; python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
  print(f"{sys.argv[1]}: signoff verdict {verdict}"); sys.exit(verdict not in ("PASS", "OPEN", "PARTIAL", "FAIL"))' $(2)

release_record_start = $(BLOCK_RESULTS_$(1))/digest.tsv
release_record_judge = build/signoff-start-$(1)/digest.tsv
release_record_workload = $(dir $(ROUND_VCD_$(1)))digest.tsv
release_record = $(ROUNDS_DIR)/$(2)-$(1)/digest.tsv
release_record_result = build/signoff-result-$(1)/digest.tsv
release_records = $(call release_record_start,$(1)) $(call release_record_judge,$(1)) \
  $(call release_record_workload,$(1)) $(foreach step,start noise baseline $(if $(ROUND_REPLAY_LIST_$(1)),replay-list) \
  run replay,$(call release_record,$(1),$(step))) $(call release_record_result,$(1))

# every step from the baseline on gets the release's pitches
release_pitches = ROUND_PITCHES_$(1)='$(RELEASE_PITCHES_$(1))'
release_round_settings = ROUND_PREREQUISITES_$(1)= ROUND_DATE_CHECKS=

define round_block_release
RELEASE_PITCHES_$(1) ?= $$(ROUND_PITCHES_$(1))

.PHONY: release-$(1) release-summary-$(1) release-steps-$(1)
.PHONY: $(addprefix release-$(1)-,start judge-start workload start-measure noise baseline replay-list run replay)
.PHONY: $(addprefix release-$(1)-,signoff-result signoff-baseline)

release-$(1):
	$$(MAKE) --no-print-directory -j$$(RELEASE_JOBS) release-steps-$(1)
	$$(MAKE) --no-print-directory release-summary-$(1)

release-steps-$(1): release-$(1)-judge-start release-$(1)-replay release-$(1)-signoff-result \
  release-$(1)-signoff-baseline
release-$(1)-judge-start release-$(1)-workload: release-$(1)-start
release-$(1)-start-measure: release-$(1)-workload
release-$(1)-noise: release-$(1)-start-measure
release-$(1)-baseline: release-$(1)-noise
release-$(1)-run release-$(1)-signoff-baseline: release-$(1)-baseline
release-$(1)-replay release-$(1)-signoff-result: release-$(1)-run
$(if $(ROUND_REPLAY_LIST_$(1)),release-$(1)-run: release-$(1)-replay-list)
release-$(1)-replay-list: release-$(1)-start-measure

# the stock flow's own make sees only the dates of its staged inputs, so a start whose record differs is
# made again from RTL
release-$(1)-start:
	@$$(call release_step,start-$(1),$$(call release_record_start,$(1)),$(BLOCK_RESULTS_$(1))/6_final.odb,\
	  $$(BLOCK_INPUTS_$(1)),$(BLOCK_RESULTS_$(1)) $(BLOCK_OBJECTS_$(1))/base,$$(RELEASE_MAKE) start-$(1))

# the verdict is read again each time, while signoff runs only where its record differs; the start's own open
# items are written by the generator that flow/result.mk calls
release-$(1)-judge-start:
	@$$(call release_step,signoff-start-$(1),$$(call release_record_judge,$(1)),build/signoff-start-$(1)/report.json,\
	  --after $$(call release_record_start,$(1)) $$(BLOCK_INPUTS_$(1)) flow/result.mk flow/signoff_pending.py,\
	  build/signoff-start-$(1)/report.json,{ $$(RELEASE_MAKE) signoff-start-own-$(1) || true; })
	python3 flow/start_verdict.py build/signoff-start-$(1)/report.json $(BLOCK_PENDING_$(1))

release-$(1)-workload:
	@$$(call release_step,workload-$(1),$$(call release_record_workload,$(1)),$(ROUND_VCD_$(1)),\
	  --after $$(call release_record_start,$(1)) $$(BLOCK_INPUTS_$(1)) $$(wildcard flow/workload*),$(ROUND_VCD_$(1)),\
	  $$(RELEASE_MAKE) workload-$(1))

release-$(1)-start-measure:
	@$$(call release_step,start-measure-$(1),$$(call release_record,$(1),start),$(ROUNDS_DIR)/start-$(1)/summary.tsv,\
	  --after $$(call release_record_start,$(1)) --after $$(call release_record_workload,$(1)) $$(BLOCK_INPUTS_$(1)) \
	  $$(release_code),$(ROUNDS_DIR)/start-$(1)/summary.tsv,\
	  $$(RELEASE_MAKE) $(ROUNDS_DIR)/start-$(1)/summary.tsv $$(call release_round_settings,$(1)))

# the router's steps take slots shared on the machine, two by default, so the band's three get three
release-$(1)-noise:
	@$$(call release_step,noise-$(1),$$(call release_record,$(1),noise),$(ROUNDS_DIR)/noise-$(1)/summary.tsv,\
	  --after $$(call release_record,$(1),start) $$(BLOCK_INPUTS_$(1)) $$(release_code) \
	  $$(call release_plan_files,$(1)),$(ROUNDS_DIR)/noise-$(1)/summary.tsv,\
	  ROUND_SLOTS=$$(RELEASE_NOISE_JOBS) $$(RELEASE_MAKE) -j$$(RELEASE_NOISE_JOBS) noise-$(1) \
	  $$(call release_round_settings,$(1)))

release-$(1)-baseline:
	@$$(call release_step,baseline-$(1),$$(call release_record,$(1),baseline),$(ROUNDS_DIR)/baseline-$(1)/summary.tsv,\
	  --after $$(call release_record,$(1),start) --after $$(call release_record,$(1),noise) \
	  --setting $$(call release_pitches,$(1)) $$(BLOCK_INPUTS_$(1)) $$(release_code) \
	  $$(call release_plan_files,$(1)),$(ROUNDS_DIR)/baseline-$(1)/summary.tsv,\
	  $$(RELEASE_MAKE) -j$$(RELEASE_BASELINE_JOBS) baseline-$(1) $$(call release_pitches,$(1)) \
	  $$(call release_round_settings,$(1)))

# a list made on another database, replayed on the start, where the block's settings name one; what the
# origin export needs comes from RELEASE_REPLAY_AFTER_<variant>
release-$(1)-replay-list:
	@$$(call release_step,replay-list-$(1),$$(call release_record,$(1),replay-list),\
	  $(ROUNDS_DIR)/replay-list-$(1)/summary.tsv,--after $$(call release_record,$(1),start) \
	  $$(RELEASE_REPLAY_AFTER_$(1)) $$(ROUND_REPLAY_LIST_$(1)) $$(BLOCK_INPUTS_$(1)) $$(release_code) \
	  $$(call release_plan_files,$(1)),$(ROUNDS_DIR)/replay-list-$(1)/summary.tsv,\
	  $$(RELEASE_MAKE) $(ROUNDS_DIR)/replay-list-$(1)/summary.tsv $$(call release_round_settings,$(1)))

release-$(1)-run:
	@$$(call release_step,run-$(1),$$(call release_record,$(1),run),$(ROUNDS_DIR)/run-$(1)/summary.tsv,\
	  --after $$(call release_record,$(1),start) --after $$(call release_record,$(1),noise) \
	  --after $$(call release_record,$(1),baseline) \
	  $(if $(ROUND_REPLAY_LIST_$(1)),--after $$(call release_record,$(1),replay-list)) \
	  $$(BLOCK_INPUTS_$(1)) $$(release_code) \
	  $$(call release_plan_files,$(1)),$(ROUNDS_DIR)/run-$(1)/summary.tsv,\
	  $$(RELEASE_MAKE) run-$(1) $$(call release_pitches,$(1)) $$(call release_round_settings,$(1)))

release-$(1)-replay:
	@$$(call release_step,replay-$(1),$$(call release_record,$(1),replay),$(ROUNDS_DIR)/replay-$(1)/summary.tsv,\
	  --after $$(call release_record,$(1),start) --after $$(call release_record,$(1),run) $$(BLOCK_INPUTS_$(1)) \
	  $$(release_code),$(ROUNDS_DIR)/replay-$(1)/summary.tsv,\
	  $$(RELEASE_MAKE) replay-$(1) $$(call release_pitches,$(1)) $$(call release_round_settings,$(1)))

release-$(1)-signoff-result:
	@$$(call release_step,signoff-result-$(1),$$(call release_record_result,$(1)),build/signoff-result-$(1)/report.json,\
	  --after $$(call release_record,$(1),run) $$(BLOCK_INPUTS_$(1)) $$(release_code),\
	  build/signoff-result-$(1)/report.json,\
	  $$(call release_signoff,$$(RELEASE_MAKE) signoff-result-$(1) $$(call release_pitches,$(1)) \
	  $$(call release_round_settings,$(1)),build/signoff-result-$(1)/report.json))

# the chosen pitch is known once the baseline is there
release-$(1)-signoff-baseline:
	@pitch=$$$$(grep -P '^baseline\tpitch\t' $(ROUNDS_DIR)/baseline-$(1)/summary.tsv | cut -f4); \
	  test -n "$$$$pitch" || { echo "$(ROUNDS_DIR)/baseline-$(1)/summary.tsv names no baseline pitch"; exit 1; }; \
	  $$(call release_step,signoff-baseline-$(1)-$$$$pitch,build/signoff-baseline-$(1)/pitch$$$$pitch/digest.tsv,\
	  build/signoff-baseline-$(1)/pitch$$$$pitch/report.json,--after $$(call release_record,$(1),baseline) \
	  $$(BLOCK_INPUTS_$(1)) $$(release_code),build/signoff-baseline-$(1)/pitch$$$$pitch/report.json,\
	  $$(call release_signoff,$$(RELEASE_MAKE) signoff-baseline-$(1)-$$$$pitch $$(call release_pitches,$(1)) \
	  $$(call release_round_settings,$(1)),build/signoff-baseline-$(1)/pitch$$$$pitch/report.json))

release-summary-$(1):
	mkdir -p $(RELEASE_DIR)
	status=0; python3 flow/release_summary.py $(1) $(ROUNDS_DIR) build README.md $$(call release_records,$(1)) \
	  > $(RELEASE_DIR)/summary-$(1).md.tmp || status=$$$$?; \
	  if [ $$$$status -eq 0 ] || [ $$$$status -eq 3 ]; then \
	    mv $(RELEASE_DIR)/summary-$(1).md.tmp $(RELEASE_DIR)/summary-$(1).md; cat $(RELEASE_DIR)/summary-$(1).md; \
	  fi; \
	  exit $$$$status
endef

# the image pipeline's variants get the targets of a block fragment; the reduced one has no baseline, run or
# release of its own
$(eval $(call round_block,full))
$(eval $(call round_block_settings,reduced))
$(eval $(call round_block_measure,reduced))
$(eval $(call round_block_result,reduced))

.PHONY: release-summary
release-summary: release-summary-full
