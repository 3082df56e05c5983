# Protocol model checks

BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT ?= 300

RUMUR = rumur --quiet --threads $(THREADS) --deadlock-detection off
CC = cc -O2 -mcx16

# name, model, then sed edits of its constants
CHECKS = link link_both_ways link_rtl_init pipeline_receive pipeline_transmit
HAZARDS = link_spec_init link_no_answer_flag link_no_init_tag link_single_init \
          link_no_control_slot pipeline_no_predecessor pipeline_retry_held \
          pipeline_dropped_counted

link_MODEL = link
link_EDIT =
link_both_ways_MODEL = link
link_both_ways_EDIT = -e 's/FLITS: 3; /FLITS: 2; /' -e 's/FLITS_BACK: 0;/FLITS_BACK: 1;/' -e 's/RESETS: 1; /RESETS: 0; /'
link_rtl_init_MODEL = link
link_rtl_init_EDIT = -e 's/REQUEST_DROPS_CONFIRM: false/REQUEST_DROPS_CONFIRM: true/' -e 's/ANSWERING_REBASE: false/ANSWERING_REBASE: true/'
pipeline_receive_MODEL = pipeline
pipeline_receive_EDIT =
pipeline_transmit_MODEL = pipeline
pipeline_transmit_EDIT = -e 's/RECEIVE_SIDE: true/RECEIVE_SIDE: false/'

link_spec_init_MODEL = link
link_spec_init_EDIT = -e 's/ANSWER_FLAG: true/ANSWER_FLAG: false/' -e 's/INIT_TAG: true/INIT_TAG: false/'
link_no_answer_flag_MODEL = link
link_no_answer_flag_EDIT = -e 's/ANSWER_FLAG: true/ANSWER_FLAG: false/'
link_no_init_tag_MODEL = link
link_no_init_tag_EDIT = -e 's/INIT_TAG: true/INIT_TAG: false/'
link_single_init_MODEL = link
link_single_init_EDIT = -e 's/THREE_WAY_INIT: true/THREE_WAY_INIT: false/'
link_no_control_slot_MODEL = link
link_no_control_slot_EDIT = $(link_both_ways_EDIT) -e 's/CONTROL_AFTER_RETRY: true/CONTROL_AFTER_RETRY: false/'
pipeline_no_predecessor_MODEL = pipeline
pipeline_no_predecessor_EDIT = -e 's/READ_AHEAD: 2;/READ_AHEAD: 6;/' -e 's/PREDECESSOR_RULE: true/PREDECESSOR_RULE: false/'
pipeline_dropped_counted_MODEL = pipeline
pipeline_dropped_counted_EDIT = -e 's/NAK_NEEDS_STORE: true/NAK_NEEDS_STORE: false/'
pipeline_retry_held_MODEL = pipeline
pipeline_retry_held_EDIT = -e 's/RECEIVE_SIDE: true/RECEIVE_SIDE: false/' -e 's/RELEASE_DROPS_RETRY: true/RELEASE_DROPS_RETRY: false/'

.PHONY: all hazards clean

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(CHECKS)))

hazards: $(addprefix $(BUILD)/,$(addsuffix .found,$(HAZARDS)))

$(BUILD)/%.m: link.m pipeline.m Makefile
	@mkdir -p $(BUILD)
	sed -e '' $($*_EDIT) $($*_MODEL).m > $@

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) $< --output $@.c
	$(CC) -o $@ $@.c -lpthread

# run a check that must find no error
$(BUILD)/%.pass: $(BUILD)/%
	@echo "checking $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -h "states," $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "FAIL $*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -h -A2 "error trace for" $(BUILD)/$*.log; echo "FAIL $*"; exit 1; fi; \
	echo "pass $*"; touch $@

# run a check with a rule switched off, which must find its counterexample
$(BUILD)/%.found: $(BUILD)/%
	@echo "checking $* for its counterexample"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -h -A2 "error trace for" $(BUILD)/$*.log; grep -h "states," $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "FAIL $*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "FAIL $*: no counterexample found"; exit 1; fi; \
	echo "found $*"; touch $@

clean:
	rm -rf $(BUILD)
