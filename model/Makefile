RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --pack-state off
CFLAGS = -O2 -mcx16

.PHONY: all msg msg3 pipe variants
all: msg msg3 pipe

# MODELS AS PROPOSED
msg: $(BUILD)/dir_msg
	$(BUILD)/dir_msg > $(BUILD)/dir_msg.log 2>&1 || { tail -40 $(BUILD)/dir_msg.log; exit 1; }
	grep -q "No error found" $(BUILD)/dir_msg.log
	grep -E "states, .* rules fired" $(BUILD)/dir_msg.log

# three cores on one line, without cast-outs
msg3: $(BUILD)/dir_msg3
	$(BUILD)/dir_msg3 > $(BUILD)/dir_msg3.log 2>&1 || { tail -40 $(BUILD)/dir_msg3.log; exit 1; }
	grep -q "No error found" $(BUILD)/dir_msg3.log
	grep -E "states, .* rules fired" $(BUILD)/dir_msg3.log

pipe: $(BUILD)/dir_pipe
	$(BUILD)/dir_pipe > $(BUILD)/dir_pipe.log 2>&1 || { tail -40 $(BUILD)/dir_pipe.log; exit 1; }
	grep -q "No error found" $(BUILD)/dir_pipe.log
	grep -E "states, .* rules fired" $(BUILD)/dir_pipe.log

$(BUILD)/dir_msg: dir_msg.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/dir_msg3: dir_msg.m
	mkdir -p $(BUILD)
	sed 's/^  NC: 2; /  NC: 3; /; s/^  NL: 2; /  NL: 1; /' $< > $@.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@.c $@.m
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# the pipeline clock always fires, so a stuck bank shows as stuttering
$(BUILD)/dir_pipe: dir_pipe.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# RULES AS WRITTEN
# Each variant switches one proposed change back and must fail with the
# counterexample it was found with.
variants:
	./variant.sh dir_msg.m victim_merge stuck 's/^  VICTIM_RULE: 1;/  VICTIM_RULE: 0;/' "WR_CORE into a way that holds another line"
	./variant.sh dir_msg.m victim_evc stuck 's/^  VICTIM_RULE: 1;/  VICTIM_RULE: 2;/' "deadlock"
	./variant.sh dir_msg.m upgrade stuck 's/^  UPG_RULE: 1;/  UPG_RULE: 0;/' 'invariant "inclusion" failed'
	./variant.sh dir_msg.m hit_lock stuck 's/^  HIT_LOCKS_WAY: true;/  HIT_LOCKS_WAY: false;/' "second invalidate in flight"
	./variant.sh dir_pipe.m free_entry stuttering 's/^  FREE_BYPASS: true;/  FREE_BYPASS: false;/' "tracker entry allocated twice"
	./variant.sh dir_pipe.m wake_on_valid stuttering 's/^  WAKE_ON_LINE: true;/  WAKE_ON_LINE: false;/; s/^  NP: 2; /  NP: 3; /' "cause has gone is eligible"
	./variant.sh dir_pipe.m line_order stuttering 's/^  ORDER_FIX: true;/  ORDER_FIX: false;/' "out of arrival order"
