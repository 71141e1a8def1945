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
ROUND_PLAN_ARGS_reduced ?= --rules $(CURDIR)/engine/rules/asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061 \
  --layers M5,M6,M7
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
ROUND_PITCHES ?= $(shell awk 'BEGIN { for (p = $(ROUND_STRIPE_PITCH) / 2; p > 2 * $(ROUND_TRACK_PITCH); p /= 2) printf "%g ", p; print $(ROUND_TRACK_PITCH) }')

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

.PHONY: round-reduced round-reduced-run round-reduced-bump start-measure-reduced start-measure-full noise-reduced \
  noise-full noise-record-reduced baseline-full run-full test-flow

# the start is measured once for the noise band, the baseline and the runs
$(ROUNDS_DIR)/start-reduced/summary.tsv: $(ENGINE_BINARY) $(ROUND_VCD_reduced) $(ROUND_DB_reduced)
	$(call round_run,reduced,,start,start-reduced)

$(ROUNDS_DIR)/start-full/summary.tsv: $(ENGINE_BINARY) $(ROUND_VCD_full) $(ROUND_DB_full)
	$(call round_run,full,,start,start-full)

# the band's three reroutes are parts of their own, so that make -j runs them side by side; each rips its
# own set of nets (ROUND_NOISE_FIRST) with its own thread count, and the band is the spread over them all
define noise_part_rule
$(ROUNDS_DIR)/noise-$(1)/part$(2)/summary.tsv: $(ROUNDS_DIR)/start-$(1)/summary.tsv
	$$(call round_run,$(1),ROUND_START_FROM=$(ROUNDS_DIR)/start-$(1) ROUND_NOISE_THREADS=$(2) ROUND_NOISE_FIRST=$(3) \
	  ROUND_NOISE_PART=1,noise,noise-$(1)/part$(2))
endef

noise_parts = $(foreach threads,$(ROUND_NOISE_THREADS_$(1)),$(ROUNDS_DIR)/noise-$(1)/part$(threads))

$(foreach variant,reduced full,$(foreach index,$(shell seq 1 $(words $(ROUND_NOISE_THREADS_$(variant)))),\
  $(eval $(call noise_part_rule,$(variant),$(word $(index),$(ROUND_NOISE_THREADS_$(variant))),$(shell expr $(index) - 1)))))

$(ROUNDS_DIR)/noise-reduced/summary.tsv: $(addsuffix /summary.tsv,$(call noise_parts,reduced))
	$(call round_run,reduced,ROUND_PARTS='$(call noise_parts,reduced)',collect-noise,noise-reduced)

$(ROUNDS_DIR)/noise-full/summary.tsv: $(addsuffix /summary.tsv,$(call noise_parts,full))
	$(call round_run,full,ROUND_PARTS='$(call noise_parts,full)',collect-noise,noise-full)

# one run a pitch, so that make -j runs them side by side, and the baseline over those that went through;
# ROUND_BAND_WAIT lets a pitch start while the band is still measured
baseline_parts := $(foreach pitch,$(ROUND_PITCHES),$(ROUNDS_DIR)/baseline-full/pitch$(pitch))
ROUND_BAND_WAIT ?= 0

$(ROUNDS_DIR)/baseline-full/pitch%/summary.tsv: $(ROUNDS_DIR)/start-full/summary.tsv $(ROUND_BAND_full)
	$(call round_run,full,ROUND_START_FROM=$(ROUNDS_DIR)/start-full ROUND_BAND=$(ROUND_BAND_full) \
	  ROUND_BAND_WAIT=$(ROUND_BAND_WAIT) ROUND_PITCHES=$*,baseline,baseline-full/pitch$*)

$(ROUNDS_DIR)/baseline-full/summary.tsv: $(addsuffix /summary.tsv,$(baseline_parts))
	$(call round_run,full,ROUND_PARTS='$(baseline_parts)',collect,baseline-full)

# one round, then the bad inputs of the source checks: a copy of the start with a bump moved off its via,
# and the analysis given a source file on the start and on an edit with M7 straps
round-reduced: round-reduced-run round-reduced-bump

round-reduced-run: $(ROUNDS_DIR)/start-reduced/summary.tsv
	$(call round_band_reduced,$(ROUNDS_DIR)/round-reduced.band)
	$(call round_run,reduced,ROUND_START_FROM=$(ROUNDS_DIR)/start-reduced \
	  ROUND_BAND=$$(cat $(ROUNDS_DIR)/round-reduced.band) ROUND_ROUNDS=1,run,round-reduced)
	grep -P '^(start|round1/result)\tagreement_pct\t' $(ROUNDS_DIR)/round-reduced/summary.tsv
	test $$(grep -cP '^(start|round1/result)\tagreement_pct\t' $(ROUNDS_DIR)/round-reduced/summary.tsv) -eq 4

# the source checks need only the start's export
round-reduced-bump: $(ROUNDS_DIR)/start-reduced/summary.tsv
	test -s $(ROUNDS_DIR)/start-reduced/start/export/grid
	$(call round_run,reduced,ROUND_BUMP_EXPORT=$(ROUNDS_DIR)/start-reduced/start/export,bump,round-reduced/bump)

start-measure-reduced start-measure-full: start-measure-%:
	rm -f $(ROUNDS_DIR)/start-$*/summary.tsv
	$(MAKE) --no-print-directory $(ROUNDS_DIR)/start-$*/summary.tsv

noise-reduced noise-full: noise-%:
	rm -f $(ROUNDS_DIR)/noise-$*/summary.tsv $(addsuffix /summary.tsv,$(call noise_parts,$*))
	$(MAKE) --no-print-directory $(ROUNDS_DIR)/noise-$*/summary.tsv

# the band of the last make noise-reduced, or of a round that measured it, unless the start is newer
noise-record-reduced: $(ROUNDS_DIR)/noise-reduced/summary.tsv
	{ echo "# generated by make noise-record-reduced from the band that make noise-reduced measured"; \
	  printf 'stage\tfigure\twhere\tvalue\n'; \
	  printf 'start\tdb_sha256\t-\t%s\n' $$(sha256sum < $(ROUND_DB_reduced) | cut -d' ' -f1); \
	  grep -P '^band\t' $(ROUNDS_DIR)/noise-reduced/summary.tsv; } > $(ROUND_BAND_RECORDED_reduced).tmp
	mv $(ROUND_BAND_RECORDED_reduced).tmp $(ROUND_BAND_RECORDED_reduced)
	cat $(ROUND_BAND_RECORDED_reduced)

baseline-full:
	rm -f $(ROUNDS_DIR)/baseline-full/summary.tsv $(addsuffix /summary.tsv,$(baseline_parts))
	$(MAKE) --no-print-directory $(ROUNDS_DIR)/baseline-full/summary.tsv

# the run plans to the lower of 80% of the start and the baseline; ROUND_BASELINE_full= plans from the start alone
ROUND_BASELINE_full ?= $(ROUNDS_DIR)/baseline-full/summary.tsv

run-full: $(ROUNDS_DIR)/start-full/summary.tsv $(ROUND_BAND_full) $(ROUND_BASELINE_full)
	$(call round_run,full,ROUND_START_FROM=$(ROUNDS_DIR)/start-full ROUND_BAND=$(ROUND_BAND_full) \
	  ROUND_BAND_WAIT=$(ROUND_BAND_WAIT) ROUND_BASELINE=$(ROUND_BASELINE_full) ROUND_ROUNDS=3,run,run-full)

# the handed-back list replayed on a fresh copy of the start and set against the run's applied database
replay_run_full := run-full
replay_run_reduced := round-reduced
.PHONY: replay-full replay-reduced
replay-full replay-reduced: replay-%:
	test -s $(ROUNDS_DIR)/$(replay_run_$*)/summary.tsv
	$(call round_run,$*,ROUND_START_FROM=$(ROUNDS_DIR)/start-$* ROUND_RUN=$(ROUNDS_DIR)/$(replay_run_$*),replay,replay-$*)

# the release, reach and guard tests print one line a test, so that a failure listed in tests/known_misses.tsv passes as a known miss
test-flow: $(ENGINE_BINARY)
	mkdir -p $(ROUNDS_DIR); status=0; tclsh tests/flow/run_tests.tcl $(ROUNDS_DIR)/test-flow || status=1; \
	  tclsh tests/flow/rules_tests.tcl $(ROUNDS_DIR)/test-flow-rules || status=1; \
	  tclsh tests/flow/release_tests.tcl $(ROUNDS_DIR)/test-flow-release $(CURDIR)/$(ENGINE_BINARY) \
	    2>&1 | tee $(ROUNDS_DIR)/test-flow-release.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests $(ROUNDS_DIR)/test-flow-release.log || status=1; \
	  tclsh tests/flow/reach_tests.tcl $(ROUNDS_DIR)/test-flow-reach 2>&1 | tee $(ROUNDS_DIR)/test-flow-reach.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests $(ROUNDS_DIR)/test-flow-reach.log || status=1; \
	  tclsh tests/flow/guard_tests.tcl $(ROUNDS_DIR)/test-flow-guard 2>&1 | tee $(ROUNDS_DIR)/test-flow-guard.log; \
	  test $${PIPESTATUS[0]} -eq 0 || bash tests/known_misses.sh --tests $(ROUNDS_DIR)/test-flow-guard.log || status=1; \
	  exit $$status

# free track length of the start on the strap layers, from the measured start's export; the timing columns
# use the rounds' margins
.PHONY: free-tracks-reduced free-tracks-full
free-tracks-reduced free-tracks-full: free-tracks-%: $(ROUNDS_DIR)/start-%/summary.tsv
	$(ENGINE_BINARY) tracks --export $(ROUNDS_DIR)/start-$*/start/export --out $(ROUNDS_DIR)/free-tracks-$*.tsv \
	  --rules $(CURDIR)/engine/rules/asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061 --layers M5,M6,M7
	cat $(ROUNDS_DIR)/free-tracks-$*.tsv
