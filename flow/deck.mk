# the platform's KLayout deck on streamed databases, with run-time copies of the deck under build/deck
DECK_SOURCE ?= $(PLATFORM_DIR)/drc/asap7.lydrc
DECK_LYT ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
DECK_DIR := $(CURDIR)/build/deck
DECK_PYTHON ?= $(PYTHON_EXE)
DECK_THREADS ?= 4
DECK_TIMEOUT ?= 14400

deck_tool = test -n "$(DECK_PYTHON)" && $(DECK_PYTHON) flow/deck.py

# the tile sizes are the generator's own unless given (DECK_TILE, DECK_BORDER, DECK_DEVICE_TILE, in um)
deck_tiles = $(if $(DECK_TILE),--tile $(DECK_TILE)) $(if $(DECK_BORDER),--border $(DECK_BORDER)) \
  $(if $(DECK_DEVICE_TILE),--device-tile $(DECK_DEVICE_TILE))

$(DECK_DIR)/whole.drc: flow/deck.py $(DECK_SOURCE)
	$(deck_tool) generate --deck $(DECK_SOURCE) --out $@ $(deck_tiles)

$(DECK_DIR)/m1.drc: flow/deck.py $(DECK_SOURCE)
	$(deck_tool) generate --deck $(DECK_SOURCE) --out $@ $(deck_tiles) --from-m1

# the pins of a database's macros, then the whole deck on its GDS; arguments: GDS, database, output folder
define deck_whole
	test -s $(1) && test -s $(2)
	mkdir -p $(3)
	DECK_DB=$(2) DECK_PINS=$(3)/pins.tsv openroad -no_init -no_splash -exit flow/deck_pins.tcl > $(3)/pins.log 2>&1 \
	  || { tail -5 $(3)/pins.log; exit 1; }
	$(deck_tool) run --deck $(DECK_DIR)/whole.drc --gds $(1) --db $(2) --pins $(3)/pins.tsv --lyt $(DECK_LYT) \
	  --threads $(DECK_THREADS) --timeout $(DECK_TIMEOUT) --out $(3)
endef

# the rerouted nets' shapes in one database; arguments: database, net list, output file
define deck_nets
	DECK_DB=$(1) DECK_PINS=$(3).pins DECK_NETS=$(2) DECK_NET_SHAPES=$(3) openroad -no_init -no_splash -exit \
	  flow/deck_pins.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef

define deck_block
DECK_RESULT_GDS_$(1) ?= $$(call result_results,$(1))/6_final.gds
DECK_RESULT_DB_$(1) ?= $$(call result_results,$(1))/6_final.odb
DECK_RESULT_OUT_$(1) ?= $(DECK_DIR)/result-$(1)
DECK_COMPARED_$(1) ?= $$(DECK_RESULT_OUT_$(1))
DECK_STAGE_$(1) ?= $$(dir $$(realpath $$(RESULT_DB_$(1))))
DECK_CHANGES_$(1) ?= $$(DECK_STAGE_$(1))changes.tsv
DECK_RIPPED_$(1) ?= $$(DECK_STAGE_$(1))reroute/ripped.txt

.PHONY: deck-start-$(1) deck-result-$(1) deck-compare-$(1)
deck-start-$(1): $(DECK_DIR)/whole.drc
	$$(call deck_whole,$$(BLOCK_RESULTS_$(1))/6_final.gds,$$(BLOCK_RESULTS_$(1))/6_final.odb,$(DECK_DIR)/start-$(1))

# a handed-back result after make result-gds-$(1), or any streamed database given as DECK_RESULT_GDS_$(1)
# and DECK_RESULT_DB_$(1), into DECK_RESULT_OUT_$(1)
deck-result-$(1): $(DECK_DIR)/whole.drc
	$$(call deck_whole,$$(DECK_RESULT_GDS_$(1)),$$(DECK_RESULT_DB_$(1)),$$(DECK_RESULT_OUT_$(1)))

# a baseline pitch after make signoff-baseline-$(1)-PITCH, which streams it as the variant baseline<pitch>
deck-baseline-$(1)-%: $(DECK_DIR)/whole.drc
	$$(call deck_whole,$$(dir $$(BLOCK_RESULTS_$(1)))baseline$$*/6_final.gds,$$(dir \
	  $$(BLOCK_RESULTS_$(1)))baseline$$*/6_final.odb,$(DECK_DIR)/baseline-$(1)/pitch$$*)

# the compared markers against the start's, with the change list and the ripped nets of the round that made them
deck-compare-$(1):
	test -s $(DECK_DIR)/start-$(1)/markers.tsv && test -s $$(DECK_COMPARED_$(1))/summary.tsv
	test -s $$(DECK_CHANGES_$(1)) && test -f $$(DECK_RIPPED_$(1))
	mkdir -p $(DECK_DIR)/compare-$(1)
	$$(call deck_nets,$$(BLOCK_RESULTS_$(1))/6_final.odb,$$(DECK_RIPPED_$(1)),$(DECK_DIR)/compare-$(1)/start_nets.tsv)
	$$(call deck_nets,$$$$(sed -n 's/^database\t//p' $$(DECK_COMPARED_$(1))/summary.tsv),$$(DECK_RIPPED_$(1)),$(DECK_DIR)/compare-$(1)/result_nets.tsv)
	$$(deck_tool) compare --start $(DECK_DIR)/start-$(1) --result $$(DECK_COMPARED_$(1)) \
	  --result-gds $$$$(sed -n 's/^gds\t//p' $$(DECK_COMPARED_$(1))/summary.tsv) --changes $$(DECK_CHANGES_$(1)) \
	  --start-nets $(DECK_DIR)/compare-$(1)/start_nets.tsv --result-nets $(DECK_DIR)/compare-$(1)/result_nets.tsv \
	  --lyt $(DECK_LYT) --out $(DECK_DIR)/compare-$(1)
endef

$(foreach variant,full reduced coder filter,$(eval $(call deck_block,$(variant))))

# the small layouts need no block; the round's windows are tried on edits of the reduced start
.PHONY: test-deck
test-deck:
	test -n "$(DECK_PYTHON)"
	$(DECK_PYTHON) tests/flow/deck_tests.py $(DECK_DIR)/tests $(DECK_PYTHON)
	DECK_PYTHON=$(DECK_PYTHON) tclsh tests/flow/deck_round_tests.tcl $(DECK_DIR)/round-tests $(ROUND_DB_reduced)
