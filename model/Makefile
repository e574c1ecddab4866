RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --pack-state off
CFLAGS = -O2 -mcx16

.PHONY: all msg msg3 pipe pipe1 pipe_sets pipe_script variants
all: msg msg3 pipe pipe1 pipe_sets pipe_script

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

# one tracker entry, so that the reservation holder can stall for an entry
pipe1: $(BUILD)/dir_pipe1
	$(BUILD)/dir_pipe1 > $(BUILD)/dir_pipe1.log 2>&1 || { tail -40 $(BUILD)/dir_pipe1.log; exit 1; }
	grep -q "No error found" $(BUILD)/dir_pipe1.log
	grep -E "states, .* rules fired" $(BUILD)/dir_pipe1.log

# two lines in each set, so that both sets can be fully locked at once
pipe_sets: $(BUILD)/dir_pipe_sets
	$(BUILD)/dir_pipe_sets > $(BUILD)/dir_pipe_sets.log 2>&1 || { tail -40 $(BUILD)/dir_pipe_sets.log; exit 1; }
	grep -q "No error found" $(BUILD)/dir_pipe_sets.log
	grep -E "states, .* rules fired" $(BUILD)/dir_pipe_sets.log

# reads in a fixed order with a park store of 3, where a stream of misses to
# one set must not pass a request held behind the reservation
pipe_script: $(BUILD)/dir_pipe_script
	$(BUILD)/dir_pipe_script > $(BUILD)/dir_pipe_script.log 2>&1 || { tail -40 $(BUILD)/dir_pipe_script.log; exit 1; }
	grep -q "No error found" $(BUILD)/dir_pipe_script.log
	grep -E "states, .* rules fired" $(BUILD)/dir_pipe_script.log

$(BUILD)/dir_msg: dir_msg.m dir_msg_lines.m
	mkdir -p $(BUILD)
	cat dir_msg.m dir_msg_lines.m > $@.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@.c $@.m
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/dir_msg3: dir_msg.m
	mkdir -p $(BUILD)
	sed 's/^  NC: 2; /  NC: 3; /; s/^  NL: 2; /  NL: 1; /' $< > $@.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@.c $@.m
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# the pipeline clock always fires, so a stuck bank shows as stuttering
$(BUILD)/dir_pipe: dir_pipe.m dir_pipe_stall.m
	mkdir -p $(BUILD)
	cat dir_pipe.m dir_pipe_stall.m > $@.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@.c $@.m
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/dir_pipe1: dir_pipe.m dir_pipe_stall.m dir_pipe_full.m
	mkdir -p $(BUILD)
	sed 's/^  NT: 2; /  NT: 1; /' dir_pipe.m | cat - dir_pipe_stall.m dir_pipe_full.m > $@.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@.c $@.m
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# without egress room and with one ingress place, to stay within five minutes
$(BUILD)/dir_pipe_sets: dir_pipe.m dir_pipe_sets.m
	mkdir -p $(BUILD)
	sed 's/^  NL: 3; /  NL: 4; /; s/^  NI: 2; /  NI: 1; /; s/^  EGRESS: true;/  EGRESS: false;/' dir_pipe.m | cat - dir_pipe_sets.m > $@.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@.c $@.m
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# a fixed arrival order never drains, so the deadlock check is off
$(BUILD)/dir_pipe_script: dir_pipe.m dir_pipe_sets.m
	mkdir -p $(BUILD)
	sed 's/^  NL: 3; /  NL: 5; /; s/^  NP: 2; /  NP: 3; /; s/^  EGRESS: true;/  EGRESS: false;/; s/^  SCRIPT: false;/  SCRIPT: true;/' dir_pipe.m | cat - dir_pipe_sets.m > $@.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection off --output $@.c $@.m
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
	./variant.sh dir_pipe.m reservation stuttering 's/^  RESERVATION: true;/  RESERVATION: false;/' "finds a free way once a lock is released"
	./variant.sh dir_pipe.m older_held off 's/^  OLDER_HELD: true;/  OLDER_HELD: false;/; s/^  NL: 3; /  NL: 5; /; s/^  NP: 2; /  NP: 3; /; s/^  EGRESS: true;/  EGRESS: false;/; s/^  SCRIPT: false;/  SCRIPT: true;/' "held again by a newer holder"
