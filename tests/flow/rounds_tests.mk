ROUND_TESTS_DIR := $(CURDIR)/build/tests/rounds
ROUND_TESTS ?= held_net hold_rollback

# rounds on the reduced block: an edit beside the dont-touch net, and a hold failure that no edit causes
.PHONY: test-rounds
test-rounds: start-reduced workload-reduced $(ENGINE_BINARY)
	@$(call round_band_reduced,$(ROUNDS_DIR)/test-rounds.band)
	@status=0; \
	for test in $(ROUND_TESTS); do \
	  $(call round_check,reduced) $(call round_env,reduced) ROUND_BAND=$$(cat $(ROUNDS_DIR)/test-rounds.band) \
	    tclsh tests/flow/rounds.tcl $(ROUND_TESTS_DIR) $$test $(ROUND_TEST_ARGS) || status=1; \
	done; \
	exit $$status
