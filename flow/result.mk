# a round's result goes through the flow's last stage as a variant of its own, so that its GDS is streamed
# from the edited database; signoff then judges it against the start
RESULT_VARIANT := doily
RESULT_DB_full ?= $(ROUNDS_DIR)/run-full/handback.odb
RESULT_DB_reduced ?= $(ROUNDS_DIR)/round-reduced/handback.odb
RESULT_CORES_full ?= 10
RESULT_CORES_reduced ?= 4

result_results = $(IMAGE_PIPELINE_WORK)/$(1)/results/asap7/$(image_pipeline_nickname_$(1))/$(RESULT_VARIANT)
result_objects = $(IMAGE_PIPELINE_WORK)/$(1)/objects/asap7/$(image_pipeline_nickname_$(1))

.PHONY: result-gds-full result-gds-reduced signoff-result-full signoff-result-reduced

result-gds-full result-gds-reduced: result-gds-%:
	test -s $(RESULT_DB_$*)
	rm -rf $(call result_results,$*) $(call result_objects,$*)/$(RESULT_VARIANT)
	mkdir -p $(call result_results,$*)
	cp -r $(call result_objects,$*)/base $(call result_objects,$*)/$(RESULT_VARIANT)
	cp $(RESULT_DB_$*) $(call result_results,$*)/6_1_fill.odb
	cp $(call image_pipeline_results,$*)/6_1_fill.sdc $(call image_pipeline_results,$*)/6_final.sdc \
	  $(call result_results,$*)/
	$(call image_pipeline_flow,$*) FLOW_VARIANT=$(RESULT_VARIANT) do-6_report do-gds
	test -s $(call result_results,$*)/6_final.gds

signoff-result-full signoff-result-reduced: signoff-result-%: result-gds-%
	signoff run signoff/result_$*.toml --only timing,layout,decks,logic -j $(RESULT_CORES_$*) \
	  --out build/signoff-result-$*

# signoff on a start fails on the drop, which is the tool's starting point; this passes it when nothing
# else fails but the pending list's items
.PHONY: judge-start-full judge-start-reduced
judge-start-full judge-start-reduced: judge-start-%:
	$(MAKE) --no-print-directory signoff-start-$* || true
	python3 flow/start_verdict.py build/signoff-start-$*/report.json signoff/pending

# each full-size baseline pitch's result goes through the same last stage, as a variant of its own, and is
# judged by the same signoff with the start frozen; the pitch's signoff file is result_full.toml with the
# variant's folder in place of the tool's (written by this rule into build/)
BASELINE_SIGNOFF_DIR := build/signoff-baseline-full

.PHONY: $(foreach pitch,$(ROUND_PITCHES),signoff-baseline-full-$(pitch))
$(foreach pitch,$(ROUND_PITCHES),signoff-baseline-full-$(pitch)): signoff-baseline-full-%:
	test -s $(ROUNDS_DIR)/baseline-full/pitch$*/summary.tsv
	$(MAKE) --no-print-directory result-gds-full RESULT_VARIANT=baseline$* \
	  RESULT_DB_full=$(ROUNDS_DIR)/baseline-full/pitch$*/pitch$*/$$(grep -qP '^pitch$*\tfinal\t-\t.*repair' \
	  $(ROUNDS_DIR)/baseline-full/pitch$*/summary.tsv && echo repair/)result.odb
	mkdir -p $(BASELINE_SIGNOFF_DIR)
	grep -c '/$(RESULT_VARIANT)/' signoff/result_full.toml | grep -qx 2
	sed 's#/$(RESULT_VARIANT)/#/baseline$*/#' signoff/result_full.toml > $(BASELINE_SIGNOFF_DIR)/pitch$*.toml
	signoff run $(BASELINE_SIGNOFF_DIR)/pitch$*.toml --only timing,layout,decks,logic -j $(RESULT_CORES_full) \
	  --out $(BASELINE_SIGNOFF_DIR)/pitch$*
