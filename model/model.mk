# Murphi models of the merge (make model)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# Rumur takes no definitions on its command line, so each size is a copy of
# the model with its constants rewritten.
MODEL_SIZES := two_links three_links
two_links_SET := LINKS=2 DISTURBANCES=6 TRACKING=true
three_links_SET := LINKS=3 TIME_MOD=6 HALF=3 DISTURBANCES=2 TRACKING=false STALLS_ONLY=true
three_links_all_SET := LINKS=3 TIME_MOD=6 HALF=3 DISTURBANCES=2 TRACKING=false STALLS_ONLY=false
written_rule_SET := LINKS=2 DISTURBANCES=0 TRACKING=false WRITTEN_HEARTBEAT=true

model_constants = $(foreach pair,$($(1)_SET),-e 's/^  $(word 1,$(subst =, ,$(pair))): .*;/  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));/')

.PHONY: model model-long model-written-rule
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.exe
model: $(foreach size,$(MODEL_SIZES),$(MODEL_BUILD)/merge_messages_$(size).pass)

# Three links with every kind of disturbance takes over five minutes.
model-long: MODEL_TIME_LIMIT = 1200
model-long: $(MODEL_BUILD)/merge_messages_three_links_all.pass

$(MODEL_BUILD)/merge_messages_%.m: $(MODEL_DIR)/merge_messages.m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(call model_constants,$*) $< > $@
	for pair in $($*_SET); do grep -q "^  $${pair%%=*}: $${pair#*=};" $@ || { echo "$@: constant $$pair not set"; exit 1; }; done

# Time can always tick in an idle state, so rumur's deadlock check only looks
# for states with no rule at all. The model's drain invariant does the rest.
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits 0 only when it explored every state without an error;
# a time-out or a missing summary line fails as well.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.exe
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1 | tee $@

# Rule 4 without its detail must still give its counterexample. One thread
# keeps the trace the same from run to run.
model-written-rule: MODEL_THREADS = 1
model-written-rule: $(MODEL_BUILD)/merge_messages_written_rule.exe
	! timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/merge_messages_written_rule.log 2>&1
	grep -q "word of a live link dropped as late" $(MODEL_BUILD)/merge_messages_written_rule.log
	sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/merge_messages_written_rule.log | grep -v Undefined
