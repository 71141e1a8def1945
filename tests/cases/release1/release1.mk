# change lists written by release 1.0, kept as inputs of the replay checks. make release1-list-reduced writes
# the reduced one again: it checks out the release's code beside this one and runs its reduced round there
RELEASE1_COMMIT := 31994a1
RELEASE1_LISTS := tests/cases/release1
RELEASE1_WORK := $(CURDIR)/build/release1

.PHONY: release1-list-reduced replay-release1-reduced release1-list-full release1-list-check
release1-list-reduced:
	rm -rf $(RELEASE1_WORK)
	git worktree prune
	git worktree add --detach $(RELEASE1_WORK) $(RELEASE1_COMMIT)
	$(MAKE) -C $(RELEASE1_WORK) --no-print-directory start-reduced
	$(MAKE) -C $(RELEASE1_WORK) --no-print-directory round-reduced-run
	cp $(RELEASE1_WORK)/build/rounds/round-reduced/round1/changes.tsv $(RELEASE1_LISTS)/reduced_changes.tsv
	sha256sum $(RELEASE1_LISTS)/reduced_changes.tsv

# the reduced list replays whole on today's export of the start it was made on. It has no technology inputs
# digest, so without --origin replay must refuse it. That start is the reduced block of the RTL before the
# reset mend (913f054), so the check holds at d5489c7 and CI no longer runs it
release1_replay = $(ENGINE_BINARY) replay --export $(ROUNDS_DIR)/start-reduced/start/export \
  --changes $(RELEASE1_LISTS)/reduced_changes.tsv $(ROUND_PLAN_ARGS_reduced)

replay-release1-reduced: $(ROUNDS_DIR)/start-reduced/summary.tsv
	rm -rf $(ROUNDS_DIR)/replay-release1-reduced
	$(release1_replay) --out $(ROUNDS_DIR)/replay-release1-reduced/refused; \
	  status=$$?; test $$status -eq 2 || { echo "replay without --origin exited $$status, expected 2"; exit 1; }
	test ! -e $(ROUNDS_DIR)/replay-release1-reduced/refused/changes.tsv
	$(release1_replay) --origin $(ROUNDS_DIR)/start-reduced/start/export --out $(ROUNDS_DIR)/replay-release1-reduced
	rows=$$(awk '$$1 == "end" { print $$2 }' $(RELEASE1_LISTS)/reduced_changes.tsv); \
	  grep -P '^replay_rows\t' $(ROUNDS_DIR)/replay-release1-reduced/summary.tsv; \
	  grep -qP "^replay_rows\t$$rows\t0\t0$$" $(ROUNDS_DIR)/replay-release1-reduced/summary.tsv

# the full-size list, made the same way on the full-size start: the release's stock flow, workload, band and
# its two baseline pitches, then its run. It takes about four hours and three reroutes' memory
release1-list-full:
	rm -rf $(RELEASE1_WORK)
	git worktree prune
	git worktree add --detach $(RELEASE1_WORK) $(RELEASE1_COMMIT)
	$(MAKE) -C $(RELEASE1_WORK) --no-print-directory start-full workload-full
	$(MAKE) -C $(RELEASE1_WORK) --no-print-directory -j3 noise-full
	$(MAKE) -C $(RELEASE1_WORK) --no-print-directory baseline-full ROUND_PITCHES_full='0.675 2.7'
	$(MAKE) -C $(RELEASE1_WORK) --no-print-directory run-full
	round=$$(grep -P '^result\thandback\t' $(RELEASE1_WORK)/build/rounds/run-full/summary.tsv | cut -f4); \
	  cp $(RELEASE1_WORK)/build/rounds/run-full/$$round/changes.tsv $(RELEASE1_LISTS)/full_changes.tsv
	sha256sum $(RELEASE1_LISTS)/full_changes.tsv

# the committed lists are the ones that their digest files name
release1-list-check:
	cd $(RELEASE1_LISTS) && grep -v '^#' reduced_changes.sha256 | sha256sum -c && grep -v '^#' full_changes.sha256 | sha256sum -c

# the image pipeline's netlist drop replays the full-size list. The list carries no technology inputs
# digest, so the origin is the release's start as the current code measures it
ROUND_REPLAY_LIST_filter ?= $(CURDIR)/$(RELEASE1_LISTS)/full_changes.tsv
ROUND_REPLAY_ORIGIN_filter ?= $(ROUNDS_DIR)/start-full/start/export
RELEASE_REPLAY_AFTER_filter = --after $(call release_record,full,start)
$(ROUNDS_DIR)/replay-list-filter/summary.tsv: $(call round_dated,$(ROUNDS_DIR)/start-full/summary.tsv)
release-filter-replay-list: release-full-start-measure
