# a round's result goes through the flow's last stage as a variant of its own, so that its GDS is streamed
# from the edited database; signoff then judges it against the start
RESULT_VARIANT := doily
RESULT_DB_reduced ?= $(ROUNDS_DIR)/round-reduced/handback.odb
RESULT_CORES_full ?= 10
RESULT_CORES_reduced ?= 4

# the variant's folder beside the stock flow's base folder
result_results = $(dir $(BLOCK_RESULTS_$(1)))$(RESULT_VARIANT)

# signoff on one database in a working folder of its own, build/signoff-work/$(2), whose open items
# flow/signoff_pending.py writes from that database's own failing electrical pins; a pin that is new against
# the start's folder $(4) gets no open item and fails. The report goes to build/$(2) as before.
# $(1) the signoff file, $(3) the jobs
SIGNOFF_WORK := build/signoff-work
signoff_work = python3 flow/signoff_pending.py $(1) $(SIGNOFF_WORK)/$(2) -j $(3) $(if $(4),--start $(SIGNOFF_WORK)/$(4)) && \
  cd $(SIGNOFF_WORK)/$(2) && signoff run $(1) --only timing,layout,decks,logic -j $(3) --out $(CURDIR)/build/$(2)
signoff_work_start = python3 flow/signoff_pending.py $(BLOCK_SIGNOFF_$(1)) $(SIGNOFF_WORK)/signoff-start-$(1) -j $(2)

define round_block_result
RESULT_DB_$(1) ?= $(ROUNDS_DIR)/run-$(1)/handback.odb
RESULT_CORES_$(1) ?= $$(BLOCK_CORES_$(1))

.PHONY: result-gds-$(1) signoff-result-$(1) judge-start-$(1)
result-gds-$(1):
	test -s $$(RESULT_DB_$(1))
	test -n "$$(RESULT_VARIANT)" && test "$$(RESULT_VARIANT)" != base
	rm -rf $$(call result_results,$(1)) $(BLOCK_OBJECTS_$(1))/$$(RESULT_VARIANT)
	mkdir -p $$(call result_results,$(1))
	cp -r $(BLOCK_OBJECTS_$(1))/base $(BLOCK_OBJECTS_$(1))/$$(RESULT_VARIANT)
	cp $$(RESULT_DB_$(1)) $$(call result_results,$(1))/6_1_fill.odb
	cp $(BLOCK_RESULTS_$(1))/6_1_fill.sdc $(BLOCK_RESULTS_$(1))/6_final.sdc $$(call result_results,$(1))/
	$$(BLOCK_FLOW_$(1)) FLOW_VARIANT=$$(RESULT_VARIANT) do-6_report do-gds
	test -s $$(call result_results,$(1))/6_final.gds

signoff-result-$(1): result-gds-$(1)
	$$(call signoff_work_start,$(1),$$(RESULT_CORES_$(1)))
	$$(call signoff_work,$(BLOCK_RESULT_SIGNOFF_$(1)),signoff-result-$(1),$$(RESULT_CORES_$(1)),signoff-start-$(1))

# the start's signoff in a working folder whose open items are the start's own failing pins; the block's
# own signoff-start target stays as its fragment froze it
.PHONY: signoff-start-own-$(1)
signoff-start-own-$(1):
	$$(call signoff_work,$(BLOCK_SIGNOFF_$(1)),signoff-start-$(1),$(BLOCK_CORES_$(1)))

# signoff on a start fails on the drop, which is the tool's starting point; this passes it when nothing
# else fails but the pending list's items
judge-start-$(1):
	$$(MAKE) --no-print-directory signoff-start-own-$(1) || true
	python3 flow/start_verdict.py build/signoff-start-$(1)/report.json $(BLOCK_PENDING_$(1))

# each baseline pitch's result goes through the same last stage, as a variant of its own, and is judged by
# the same signoff with the start frozen; its signoff file is the result's with the pitch's folder in place
# of the tool's (written by this rule into build/)
signoff-baseline-$(1)-%:
	test -s $(ROUNDS_DIR)/baseline-$(1)/pitch$$*/summary.tsv
	$$(MAKE) --no-print-directory result-gds-$(1) RESULT_VARIANT=baseline$$* \
	  RESULT_DB_$(1)=$(ROUNDS_DIR)/baseline-$(1)/pitch$$*/pitch$$*/$$$$(grep -qP '^pitch$$*\tfinal\t-\t.*repair' \
	  $(ROUNDS_DIR)/baseline-$(1)/pitch$$*/summary.tsv && echo repair/)result.odb
	mkdir -p build/signoff-baseline-$(1)
	grep -c '/$$(RESULT_VARIANT)/' $(BLOCK_RESULT_SIGNOFF_$(1)) | grep -qx 2
	sed 's#/$$(RESULT_VARIANT)/#/baseline$$*/#' $(BLOCK_RESULT_SIGNOFF_$(1)) > build/signoff-baseline-$(1)/pitch$$*.toml
	$$(call signoff_work_start,$(1),$$(RESULT_CORES_$(1)))
	$$(call signoff_work,build/signoff-baseline-$(1)/pitch$$*.toml,signoff-baseline-$(1)/pitch$$*,$$(RESULT_CORES_$(1)),signoff-start-$(1))
endef
