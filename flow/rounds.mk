ROUNDS_DIR := $(CURDIR)/build/rounds
# threads of the engine and of the router's steps, and the thread counts of the noise band's three reroutes;
# the full-size router needs about 10 GB at 8 threads
ROUND_CORES_reduced ?= 4
ROUND_CORES_full ?= 8
ROUND_NOISE_THREADS_reduced ?= 4 3 2
ROUND_NOISE_THREADS_full ?= 8 6 4

# each reroute of the noise band rips at least as many nets as a round does; at full size the 0.675 um pitch
# ripped 647 and the run to its baseline marks about 600
ROUND_NOISE_MIN_NETS_reduced ?= 20
ROUND_NOISE_MIN_NETS_full ?= 650

# pricing returns its dropped groups to the engine until none is dropped; each plan costs about a minute
# on the reduced block
ROUND_PRICE_ITERATIONS ?= 12

# what a block fragment gives for each variant, as ROUND_<SETTING>_<variant>
round_required := DB SDC VCD SCOPE LIBS_SLOW LIBS_TYPICAL LIBS_FAST RCX_SLOW RCX_TYPICAL RCX_FAST \
  SIGNAL_LAYERS CLOCK_LAYERS SIGNOFF
round_optional := RC TYPICAL_ONLY LAYERS PLAN_ARGS ROUTE_ARGS ROUTE_PASSES ROUTE_STALL SLOT_DIR

# the pass rule: the router stops once its violation count has not fallen for ROUND_ROUTE_STALL passes,
# or after ROUND_ROUTE_PASSES passes (the specification's Reroute section gives the measurement)
ROUND_ROUTE_PASSES_reduced ?= 16
ROUND_ROUTE_PASSES_full ?= 16
ROUND_ROUTE_STALL_reduced ?= 2
ROUND_ROUTE_STALL_full ?= 2

# the kit's deck rules and the margins that the specification derives
ROUND_PLAN_RULES ?= --rules $(CURDIR)/engine/rules/asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061
ROUND_PLAN_ARGS_reduced ?= $(ROUND_PLAN_RULES) --layers M5,M6,M7
ROUND_PLAN_ARGS_full ?= $(ROUND_PLAN_ARGS_reduced)

# the full-size band is measured by make noise-full; the reduced one is recorded with its start's sha256
# by make noise-record-reduced
ROUND_BAND_RECORDED_reduced := $(CURDIR)/tests/cases/image_pipeline/noise_band_reduced.tsv
ROUND_BAND_reduced ?= $(ROUND_BAND_RECORDED_reduced)
ROUND_BAND_full ?= $(ROUNDS_DIR)/noise-full/summary.tsv

# the reduced router takes a few GB, so its steps share slots within the checkout and never wait behind
# a full-size run on the machine
ROUND_SLOT_DIR_reduced ?= $(ROUNDS_DIR)/router-slots

# baseline pitches, each net's: half the stock stripe pitch, halved while both nets still fit a track each
# apart, and last the track pitch, at which the nets take turns on every track
ROUND_STRIPE_PITCH ?= 5.4
ROUND_TRACK_PITCH ?= 0.064
round_pitches = $(shell awk 'BEGIN { for (p = $(1) / 2; p > 2 * $(2); p /= 2) printf "%g ", p; print $(2) }')
ROUND_PITCHES ?= $(call round_pitches,$(ROUND_STRIPE_PITCH),$(ROUND_TRACK_PITCH))
ROUND_PITCHES_full ?= $(ROUND_PITCHES)

round_check = $(foreach setting,$(round_required),test -n "$(ROUND_$(setting)_$(1))" || \
  { echo "ROUND_$(setting)_$(1) is not set by the block fragment"; exit 1; };)

round_env = env $(foreach setting,$(round_required) $(round_optional),ROUND_$(setting)='$(ROUND_$(setting)_$(1))') \
  ROUND_ENGINE=$(CURDIR)/$(ENGINE_BINARY) ROUND_GRID=$(CURDIR)/grid/doily.tcl ROUND_THREADS=$(ROUND_CORES_$(1)) \
  ROUND_NOISE_THREADS='$(ROUND_NOISE_THREADS_$(1))' ROUND_NOISE_MIN_NETS=$(ROUND_NOISE_MIN_NETS_$(1)) \
  ROUND_PRICE_ITERATIONS=$(ROUND_PRICE_ITERATIONS)

round_run = $(call round_check,$(1)) $(call round_env,$(1)) $(2) tclsh flow/round.tcl $(3) $(ROUNDS_DIR)/$(4)

# the recorded band is a cache keyed by the start's content. A start of any other content gets its band
# measured first by make noise-reduced, its three reroutes side by side, and the log says so. The path of
# the band to use is written to the file given
round_band_reduced = mkdir -p $(ROUNDS_DIR); band='$(ROUND_BAND_reduced)'; \
  if [ "$$band" = '$(ROUND_BAND_RECORDED_reduced)' ]; then \
    recorded=$$(grep -sP '^start\tdb_sha256\t' "$$band" | cut -f4); \
    built=$$(sha256sum < $(ROUND_DB_reduced) | cut -d' ' -f1); \
    if [ -n "$$recorded" ] && [ "$$recorded" = "$$built" ]; then \
      echo "noise band: recorded for start $$built, read from $$band"; \
    else \
      echo "noise band: the recorded band is for start $${recorded:-(none)}, not for $${built:-(none)};" \
        "measuring it with make noise-reduced"; \
      $(MAKE) --no-print-directory -j3 noise-reduced ROUND_PREREQUISITES_reduced= || exit 1; \
      band=$(ROUNDS_DIR)/noise-reduced/summary.tsv; \
      echo "noise band: measured for start $$built, read from $$band"; \
    fi; \
  fi; \
  echo "$$band" > $(1)

.PHONY: round-reduced round-reduced-run round-reduced-bump noise-record-reduced test-flow

# a release step decides by the digests of what its steps read whether a report is current, so it turns off
# make's date checks of the reports that the steps read (ROUND_DATE_CHECKS=)
ROUND_DATE_CHECKS ?= yes
round_dated = $(if $(ROUND_DATE_CHECKS),$(1))

# the band's three reroutes are parts of their own, so that make -j runs them side by side; each rips its
# own set of nets (ROUND_NOISE_FIRST) with its own thread count, and the band is the spread over them all
define noise_part_rule
$(ROUNDS_DIR)/noise-$(1)/part$(2)/summary.tsv: $$(call round_dated,$(ROUNDS_DIR)/start-$(1)/summary.tsv)
	$$(call round_run,$(1),ROUND_START_FROM=$(ROUNDS_DIR)/start-$(1) ROUND_NOISE_THREADS=$(2) ROUND_NOISE_FIRST=$(3) \
	  ROUND_NOISE_PART=1,noise,noise-$(1)/part$(2))
endef

noise_parts = $(foreach threads,$(ROUND_NOISE_THREADS_$(1)),$(ROUNDS_DIR)/noise-$(1)/part$(threads))
noise_part_rules = $(foreach index,$(shell seq 1 $(words $(ROUND_NOISE_THREADS_$(1)))),$(eval $(call noise_part_rule,$(1),$(word \
  $(index),$(ROUND_NOISE_THREADS_$(1))),$(shell expr $(index) - 1))))

# settings that a block fragment may leave out, and the folders that one step hands to the next
define round_block_settings
ROUND_CORES_$(1) ?= 8
ROUND_NOISE_THREADS_$(1) ?= 8 6 4
ROUND_NOISE_MIN_NETS_$(1) ?= 650
ROUND_ROUTE_PASSES_$(1) ?= 16
ROUND_ROUTE_STALL_$(1) ?= 2
ROUND_PLAN_ARGS_$(1) ?= $$(ROUND_PLAN_ARGS_reduced)
ROUND_STRIPE_PITCH_$(1) ?= $$(ROUND_STRIPE_PITCH)
ROUND_TRACK_PITCH_$(1) ?= $$(ROUND_TRACK_PITCH)
ROUND_PITCHES_$(1) ?= $$(call round_pitches,$$(ROUND_STRIPE_PITCH_$(1)),$$(ROUND_TRACK_PITCH_$(1)))
ROUND_BAND_$(1) ?= $(ROUNDS_DIR)/noise-$(1)/summary.tsv
ROUND_BASELINE_$(1) ?= $(ROUNDS_DIR)/baseline-$(1)/summary.tsv
ROUND_PREREQUISITES_$(1) ?= start-$(1) workload-$(1)
replay_run_$(1) ?= run-$(1)
ROUND_REPLAY_LIST_$(1) ?=
ROUND_REPLAY_ORIGIN_$(1) ?=
ROUND_INITIAL_$(1) ?= $$(if $$(ROUND_REPLAY_LIST_$(1)),$(ROUNDS_DIR)/replay-list-$(1)/changes.tsv)
endef

# the start measured once, the noise band and the replay
define round_block_measure
$(ROUNDS_DIR)/start-$(1)/summary.tsv: $(ENGINE_BINARY) $$(call round_dated,$(ROUND_VCD_$(1)) $(ROUND_DB_$(1)))
	$$(call round_run,$(1),,start,start-$(1))

$(call noise_part_rules,$(1))

$(ROUNDS_DIR)/noise-$(1)/summary.tsv: $(addsuffix /summary.tsv,$(call noise_parts,$(1)))
	$$(call round_run,$(1),ROUND_PARTS='$(call noise_parts,$(1))',collect-noise,noise-$(1))

.PHONY: start-measure-$(1) noise-$(1) replay-$(1)
start-measure-$(1):
	rm -f $(ROUNDS_DIR)/start-$(1)/summary.tsv
	$$(MAKE) --no-print-directory $(ROUNDS_DIR)/start-$(1)/summary.tsv

noise-$(1):
	rm -f $(ROUNDS_DIR)/noise-$(1)/summary.tsv $(addsuffix /summary.tsv,$(call noise_parts,$(1)))
	$$(MAKE) --no-print-directory $(ROUNDS_DIR)/noise-$(1)/summary.tsv

# the handed-back list replayed on a fresh copy of the start and set against the run's applied database
replay-$(1):
	test -s $(ROUNDS_DIR)/$$(replay_run_$(1))/summary.tsv
	$$(call round_run,$(1),ROUND_START_FROM=$(ROUNDS_DIR)/start-$(1) \
	  ROUND_RUN=$(ROUNDS_DIR)/$$(replay_run_$(1)),replay,replay-$(1))
endef

# one run a pitch, so that make -j runs them side by side, and the baseline over those that went through;
# ROUND_BAND_WAIT lets a pitch start while the band is still measured
ROUND_BAND_WAIT ?= 0
baseline_parts = $(foreach pitch,$(ROUND_PITCHES_$(1)),$(ROUNDS_DIR)/baseline-$(1)/pitch$(pitch))
round_baseline_all = rm -f $(ROUNDS_DIR)/baseline-$(1)/summary.tsv $(addsuffix /summary.tsv,$(call baseline_parts,$(1))) && \
  $(MAKE) --no-print-directory $(ROUNDS_DIR)/baseline-$(1)/summary.tsv

# the baseline goes to the search of flow/baseline_search.mk where that file is there, and otherwise every
# pitch is rerouted. The run plans to the lower of 80% of the start and the baseline; ROUND_BASELINE_<variant>=
# plans from the start alone
define round_block_runs
$(ROUNDS_DIR)/baseline-$(1)/pitch%/summary.tsv: $$(call round_dated,$(ROUNDS_DIR)/start-$(1)/summary.tsv $$(ROUND_BAND_$(1)))
	$$(call round_run,$(1),ROUND_START_FROM=$(ROUNDS_DIR)/start-$(1) ROUND_BAND=$$(ROUND_BAND_$(1)) \
	  ROUND_BAND_WAIT=$$(ROUND_BAND_WAIT) ROUND_PITCHES=$$*,baseline,baseline-$(1)/pitch$$*)

# with the search, the pitches that it leaves out have no summary, so the baseline's summary depends on the
# start and the band alone and is made by the search
$(ROUNDS_DIR)/baseline-$(1)/summary.tsv: $$(if $$(value baseline_search),$$(call round_dated,$(ROUNDS_DIR)/start-$(1)/summary.tsv $$(ROUND_BAND_$(1))),$$(addsuffix /summary.tsv,$$(call baseline_parts,$(1))))
	$$(if $$(value baseline_search),$$(call baseline_search,$(1)),$$(call round_run,$(1),ROUND_PARTS='$$(call baseline_parts,$(1))',collect,baseline-$(1)))

.PHONY: baseline-$(1) run-$(1)
baseline-$(1):
	$$(if $$(value baseline_search),$$(call baseline_search,$(1)),$$(call round_baseline_all,$(1)))

run-$(1): $$(call round_dated,$(ROUNDS_DIR)/start-$(1)/summary.tsv $$(ROUND_BAND_$(1)) $$(ROUND_BASELINE_$(1)) \
    $$(if $$(ROUND_REPLAY_LIST_$(1)),$(ROUNDS_DIR)/replay-list-$(1)/summary.tsv))
	$$(call round_run,$(1),ROUND_START_FROM=$(ROUNDS_DIR)/start-$(1) ROUND_BAND=$$(ROUND_BAND_$(1)) \
	  ROUND_BAND_WAIT=$$(ROUND_BAND_WAIT) ROUND_BASELINE=$$(ROUND_BASELINE_$(1)) \
	  ROUND_INITIAL='$$(ROUND_INITIAL_$(1))' ROUND_ROUNDS=3,run,run-$(1))

# a list made on another database (ROUND_REPLAY_LIST_<variant>, with ROUND_REPLAY_ORIGIN_<variant> naming an
# export of that database where the list carries no technology inputs digest) replayed on the start; the run
# then starts from the kept rows (ROUND_INITIAL_<variant>)
$(ROUNDS_DIR)/replay-list-$(1)/summary.tsv: $$(call round_dated,$(ROUNDS_DIR)/start-$(1)/summary.tsv \
    $$(ROUND_REPLAY_LIST_$(1)))
	test -n "$$(ROUND_REPLAY_LIST_$(1))" || { echo "ROUND_REPLAY_LIST_$(1) names no list to replay"; exit 1; }
	$$(call round_run,$(1),ROUND_START_FROM=$(ROUNDS_DIR)/start-$(1) ROUND_LIST=$$(ROUND_REPLAY_LIST_$(1)) \
	  ROUND_ORIGIN='$$(ROUND_REPLAY_ORIGIN_$(1))',replay-list,replay-list-$(1))

.PHONY: replay-list-$(1)
replay-list-$(1):
	rm -f $(ROUNDS_DIR)/replay-list-$(1)/summary.tsv
	$$(MAKE) --no-print-directory $(ROUNDS_DIR)/replay-list-$(1)/summary.tsv

noise-$(1) baseline-$(1) run-$(1): $(ROUND_PREREQUISITES_$(1))
endef

# every target of a block variant, for a fragment's last line
round_block = $(eval $(call round_block_settings,$(1)))$(eval $(call round_block_measure,$(1)))$(eval \
  $(call round_block_runs,$(1)))$(eval $(call round_block_result,$(1)))$(eval $(call round_block_release,$(1)))

# one round, then the bad inputs of the source checks: a copy of the start with a bump moved off its via,
# and the analysis given a source file on the start and on an edit with M7 straps
round-reduced: round-reduced-run round-reduced-bump

# the reduced round plans to the owner's script at its coarsest pitch, which caps a run's baseline, and may
# strap M4 as well, because the reduced block keeps on M2 to M4 the signal wiring that M5 and M6 carry at full
# size. Planned to 80% of its start on M5 to M7 it puts a few straps over the SRAMs and rips no net
ROUND_REDUCED_PITCH ?= $(firstword $(ROUND_PITCHES))
ROUND_REDUCED_PLAN_ARGS ?= $(ROUND_PLAN_RULES) --layers M4,M5,M6,M7

round-reduced-run: $(ROUNDS_DIR)/start-reduced/summary.tsv
	$(call round_band_reduced,$(ROUNDS_DIR)/round-reduced.band)
	$(call round_run,reduced,ROUND_START_FROM=$(ROUNDS_DIR)/start-reduced \
	  ROUND_PITCHES=$(ROUND_REDUCED_PITCH),baseline-applied,round-reduced-target)
	awk -F'\t' -v OFS='\t' 'NR == 1 { print } $$1 ~ /^pitch.*\/applied$$/ && $$2 == "drop_engine" { $$1 = "baseline"; print }' \
	  $(ROUNDS_DIR)/round-reduced-target/summary.tsv > $(ROUNDS_DIR)/round-reduced-target/baseline.tsv
	nets=$$(grep -c '^baseline' $(ROUNDS_DIR)/round-reduced-target/baseline.tsv); test $$nets -gt 0 && \
	  test $$nets -eq $$(grep -cP '^start\tdrop_engine\t' $(ROUNDS_DIR)/round-reduced-target/summary.tsv)
	$(call round_run,reduced,ROUND_START_FROM=$(ROUNDS_DIR)/start-reduced \
	  ROUND_BAND=$$(cat $(ROUNDS_DIR)/round-reduced.band) ROUND_BASELINE=$(ROUNDS_DIR)/round-reduced-target/baseline.tsv \
	  ROUND_PLAN_ARGS='$(ROUND_REDUCED_PLAN_ARGS)' ROUND_ROUNDS=1,run,round-reduced)
	grep -P '^(start|round1/result)\tagreement_pct\t' $(ROUNDS_DIR)/round-reduced/summary.tsv
	test $$(grep -cP '^(start|round1/result)\tagreement_pct\t' $(ROUNDS_DIR)/round-reduced/summary.tsv) -eq 4
	bash tests/flow/rerouted_round.sh $(ROUNDS_DIR)/round-reduced/summary.tsv

# the source checks need only the start's export
round-reduced-bump: $(ROUNDS_DIR)/start-reduced/summary.tsv
	test -s $(ROUNDS_DIR)/start-reduced/start/export/grid
	$(call round_run,reduced,ROUND_BUMP_EXPORT=$(ROUNDS_DIR)/start-reduced/start/export,bump,round-reduced/bump)

# the band of the last make noise-reduced, or of a round that measured it, unless the start is newer
noise-record-reduced: $(ROUNDS_DIR)/noise-reduced/summary.tsv
	{ echo "# generated by make noise-record-reduced from the band that make noise-reduced measured"; \
	  printf 'stage\tfigure\twhere\tvalue\n'; \
	  printf 'start\tdb_sha256\t-\t%s\n' $$(sha256sum < $(ROUND_DB_reduced) | cut -d' ' -f1); \
	  grep -P '^band\t' $(ROUNDS_DIR)/noise-reduced/summary.tsv; } > $(ROUND_BAND_RECORDED_reduced).tmp
	mv $(ROUND_BAND_RECORDED_reduced).tmp $(ROUND_BAND_RECORDED_reduced)
	cat $(ROUND_BAND_RECORDED_reduced)

# the reduced block's replay reads its one round
replay_run_reduced := round-reduced

# the release, reach and guard tests print one line a test, so that a failure listed in tests/known_misses.tsv passes as a known miss
test-flow: $(ENGINE_BINARY)
	mkdir -p $(ROUNDS_DIR); status=0; tclsh tests/flow/run_tests.tcl $(ROUNDS_DIR)/test-flow || status=1; \
	  tclsh tests/flow/rules_tests.tcl $(ROUNDS_DIR)/test-flow-rules || status=1; \
	  tclsh tests/flow/clock_pricing_tests.tcl $(ROUNDS_DIR)/test-flow-clock-pricing 2>&1 | tee $(ROUNDS_DIR)/test-flow-clock-pricing.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests $(ROUNDS_DIR)/test-flow-clock-pricing.log || status=1; \
	  tclsh tests/flow/clock_load_tests.tcl $(ROUNDS_DIR)/test-flow-clock-load || status=1; \
	  tclsh tests/flow/release_tests.tcl $(ROUNDS_DIR)/test-flow-release $(CURDIR)/$(ENGINE_BINARY) \
	    2>&1 | tee $(ROUNDS_DIR)/test-flow-release.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests $(ROUNDS_DIR)/test-flow-release.log || status=1; \
	  tclsh tests/flow/reach_tests.tcl $(ROUNDS_DIR)/test-flow-reach 2>&1 | tee $(ROUNDS_DIR)/test-flow-reach.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests $(ROUNDS_DIR)/test-flow-reach.log || status=1; \
	  tclsh tests/flow/guard_tests.tcl $(ROUNDS_DIR)/test-flow-guard 2>&1 | tee $(ROUNDS_DIR)/test-flow-guard.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests $(ROUNDS_DIR)/test-flow-guard.log || status=1; \
	  tclsh tests/flow/baseline_search_tests.tcl $(ROUNDS_DIR)/test-flow-search 2>&1 | tee $(ROUNDS_DIR)/test-flow-search.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests $(ROUNDS_DIR)/test-flow-search.log || status=1; \
	  tclsh tests/flow/electrical_tests.tcl $(ROUNDS_DIR)/test-flow-electrical || status=1; \
	  tclsh tests/flow/signoff_pending_tests.tcl $(ROUNDS_DIR)/test-flow-signoff-pending || status=1; \
	  exit $$status

# free track length of the start on the strap layers, from the measured start's export; the timing columns
# use the rounds' margins
.PHONY: free-tracks-reduced free-tracks-full
free-tracks-reduced free-tracks-full: free-tracks-%: $(ROUNDS_DIR)/start-%/summary.tsv
	$(ENGINE_BINARY) tracks --export $(ROUNDS_DIR)/start-$*/start/export --out $(ROUNDS_DIR)/free-tracks-$*.tsv \
	  --rules $(CURDIR)/engine/rules/asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061 --layers M5,M6,M7
	cat $(ROUNDS_DIR)/free-tracks-$*.tsv
