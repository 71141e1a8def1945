# the release run on the full-size block, from an empty build/ to the summary table. Each step is a make
# target of its own, so that a stopped run goes on from the last finished step. Every step from the baseline
# on is given the release's pitches: the run's baseline summary depends on one part a pitch, so a step
# with the default pitches would run the pitches that the release leaves out before its own work
RELEASE_PITCHES ?= 0.675 2.7
RELEASE_DIR := build/release
RELEASE_EXPECTED := runs/release/readme_figures.tsv

.PHONY: release-full release-summary
release-full:
	$(MAKE) --no-print-directory start-full
	$(MAKE) --no-print-directory judge-start-full
	$(MAKE) --no-print-directory workload-full $(ROUNDS_DIR)/start-full/summary.tsv
	test -s $(ROUNDS_DIR)/noise-full/summary.tsv || $(MAKE) --no-print-directory -j2 noise-full
	test -s $(ROUNDS_DIR)/baseline-full/summary.tsv || \
	  $(MAKE) --no-print-directory -j2 baseline-full ROUND_PITCHES='$(RELEASE_PITCHES)'
	test -s $(ROUNDS_DIR)/run-full/summary.tsv || $(MAKE) --no-print-directory run-full ROUND_PITCHES='$(RELEASE_PITCHES)'
	test -s $(ROUNDS_DIR)/replay-full/summary.tsv || \
	  $(MAKE) --no-print-directory replay-full ROUND_PITCHES='$(RELEASE_PITCHES)'
	test -s build/signoff-result-full/report.json || \
	  $(MAKE) --no-print-directory signoff-result-full ROUND_PITCHES='$(RELEASE_PITCHES)'
	pitch=$$(grep -P '^baseline\tpitch\t' $(ROUNDS_DIR)/baseline-full/summary.tsv | cut -f4); \
	  test -s $(BASELINE_SIGNOFF_DIR)/pitch$$pitch/report.json || \
	  $(MAKE) --no-print-directory signoff-baseline-full-$$pitch ROUND_PITCHES='$(RELEASE_PITCHES)'
	$(MAKE) --no-print-directory release-summary

release-summary:
	mkdir -p $(RELEASE_DIR)
	python3 flow/release_summary.py build $(RELEASE_EXPECTED) > $(RELEASE_DIR)/summary.md.tmp
	mv $(RELEASE_DIR)/summary.md.tmp $(RELEASE_DIR)/summary.md
	cat $(RELEASE_DIR)/summary.md
