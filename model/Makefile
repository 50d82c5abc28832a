# Murphi protocol models, run outside CI: make -C model

BUILD   ?= $(abspath $(CURDIR)/../build/model)
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2
LIMIT   ?= 300

MODELS := migration pipeline

.PHONY: model clean
model: $(MODELS:%=$(BUILD)/%.result)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that is cut by the time limit, or ends without the verifier's clean
# summary, fails like a run that finds an error.
$(BUILD)/%.result: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, cut at $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; sed -n '/error trace for/,+3p' $(BUILD)/$*.log; exit 1; fi; \
	echo "$*: PASS, $$states ($$((end - start)) s wall)" | tee $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

# Each design choice switched off in a copy of its model must make the
# model fail; a copy that passes fails this target.
BROKEN_SIZES := -e 's/^  PWB_SIZE: 4;/  PWB_SIZE: 6;/' -e 's/^  SLOT_DELAY: 2;/  SLOT_DELAY: 5;/' \
  -e 's/^  OTHER_GROUP_WRITES: false;/  OTHER_GROUP_WRITES: true;/' -e 's/^  REGISTER_WRITES: false;/  REGISTER_WRITES: true;/' \
  -e 's/^  WRITES_ONLY: false;/  WRITES_ONLY: true;/' -e 's/^  SLOT_PER_WRITE: false;/  SLOT_PER_WRITE: true;/'

BROKEN := \
  migration:QUIET_PERIOD migration:MARKER_DRAIN migration:MODE_DRAIN migration:EMPTY_SET_DONE migration:SEQ_CHECK \
  pipeline:STATE_FORWARD_S3 pipeline:STATE_FORWARD_PWB pipeline:COUNT_BYPASS_S3 pipeline:COUNT_BYPASS_LAST \
  pipeline:RECORD_FORWARD pipeline:SAME_CYCLE_DONE pipeline:START_BYPASS pipeline:RETIRE_THEN_INSERT

.PHONY: broken
broken: $(MODELS:%=$(BUILD)/%.c)
	@mkdir -p $(BUILD)/broken; cd $(BUILD)/broken; fail=0; \
	run() { \
	  $(RUMUR) --threads $(THREADS) --output $$1.c $$1.m > /dev/null && $(CC) -O2 -mcx16 -o $$1 $$1.c -lpthread && \
	  timeout $(LIMIT) ./$$1 > $$1.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace\|violated' $$1.log; then \
	    echo "$$1: fails as expected: $$(grep -m1 -E 'Assertion failed|invariant|violated|^	[a-z]' $$1.log | sed 's/^[[:space:]]*//')"; \
	  else echo "$$1: NOT FAILED (status $$status)"; fail=1; fi; }; \
	for item in $(BROKEN); do \
	  model=$${item%%:*}; choice=$${item##*:}; name=$${model}_no_$$choice; \
	  sed "s/^  $$choice: true;/  $$choice: false;/" $(CURDIR)/$$model.m > $$name.m; run $$name; \
	done; \
	sed -e 's/ENTRIES: 1;/ENTRIES: 2;/' -e 's/!entry\[e\].valid & entry_of(g) = ENTRIES/!entry[e].valid/' \
	  $(CURDIR)/migration.m > migration_no_owner_check.m; run migration_no_owner_check; \
	sed 's/check_data(g, entry\[e\].new_mode, entry\[e\].new_epoch)/check_data(g, entry[e].new_mode, state[g].epoch)/' \
	  $(CURDIR)/migration.m > migration_old_epoch.m; run migration_old_epoch; \
	sed -e 's/^  ACK_STALL: true;/  ACK_STALL: false;/' -e 's/^  ENTRIES: 1;/  ENTRIES: 2;/' -e 's/^  MIGRATING_GROUPS: 1;/  MIGRATING_GROUPS: 2;/' \
	  $(CURDIR)/pipeline.m > pipeline_no_ACK_STALL.m; run pipeline_no_ACK_STALL; \
	sed $(BROKEN_SIZES) -e 's/^  PWB_SIZE: 6;/  PWB_SIZE: 5;/' $(CURDIR)/pipeline.m > pipeline_buffer_of_delay.m; run pipeline_buffer_of_delay; \
	sed $(BROKEN_SIZES) -e 's/^  SLOT_PER_WRITE: true;/  SLOT_PER_WRITE: false;/' $(CURDIR)/pipeline.m > pipeline_no_SLOT_PER_WRITE.m; run pipeline_no_SLOT_PER_WRITE; \
	sed $(BROKEN_SIZES) $(CURDIR)/pipeline.m > pipeline_buffer_sizing.m; \
	$(RUMUR) --threads $(THREADS) --output pipeline_buffer_sizing.c pipeline_buffer_sizing.m > /dev/null && \
	  $(CC) -O2 -mcx16 -o pipeline_buffer_sizing pipeline_buffer_sizing.c -lpthread && \
	  timeout $(LIMIT) ./pipeline_buffer_sizing > pipeline_buffer_sizing.log 2>&1 && grep -q 'No error found' pipeline_buffer_sizing.log && \
	  echo "pipeline_buffer_sizing: PASS at delay + 1" || { echo "pipeline_buffer_sizing: FAIL"; fail=1; }; \
	exit $$fail
