RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -std=c11 -O2 -mcx16
THREADS ?= 3
LIMIT   ?= 300

SOURCE := $(abspath .)
BUILD  := $(abspath ../../build/model)

# set NAME to VALUE in a model's constants
set = -e 's/^\(  $(1):\) *[a-z0-9]*;/\1 $(2);/'

# RUNS
RUNS := messages_line messages_set pipeline_line pipeline_set

messages_line.source := messages.m

messages_set.source := messages.m
messages_set.settings := $(call set,LINE_COUNT,2) $(call set,DEVICE_BISNP_CUR,false) \
                         $(call set,DEVICE_BISNP_DATA,false)

pipeline_line.source := pipeline.m

pipeline_set.source := pipeline.m
pipeline_set.settings := $(call set,LINE_COUNT,2) $(call set,DEVICE_BISNP_CUR,false) \
                         $(call set,DEVICE_BISNP_DATA,false) $(call set,DEVICE_GRANTS_E_ON_SHARED,false) \
                         $(call set,CHECK_AGE,false)

# COUNTEREXAMPLES
# each rule turned off, with the failure that it must give
CASES := no_ndr_order no_retire_at_handshake no_retire_after_ack no_snoop_earlier_holder \
         no_shared_read_stays_shared no_read_recalls_peers no_victim_skips_reads \
         no_retirement_bypass no_replay_match no_newest_allocation_compare no_newest_compare_covers_replay

no_ndr_order.source := messages.m
no_ndr_order.settings := $(call set,NDR_ORDER_DECIDES,false)
no_ndr_order.expect := BIRspI while a group holds the line or will get it

no_retire_at_handshake.source := messages.m
no_retire_at_handshake.settings := $(call set,RETIRE_AT_HANDSHAKE,false)
no_retire_at_handshake.expect := BIRsp[IS] while a group holds

no_retire_after_ack.source := messages.m
no_retire_after_ack.settings := $(call set,RETIRE_AFTER_ACK,false)
no_retire_after_ack.expect := unexpected BIConflictAck

no_snoop_earlier_holder.source := messages.m
no_snoop_earlier_holder.settings := $(call set,SNOOP_EARLIER_HOLDER,false)
no_snoop_earlier_holder.expect := BIRspI while a group holds the line or will get it

no_shared_read_stays_shared.source := messages.m
no_shared_read_stays_shared.settings := $(call set,SHARED_READ_STAYS_SHARED,false)
no_shared_read_stays_shared.expect := BIRspS while a group holds the line exclusive

no_read_recalls_peers.source := messages.m
no_read_recalls_peers.settings := $(call set,READ_RECALLS_PEERS,false)
no_read_recalls_peers.expect := single writer or many readers

no_victim_skips_reads.source := messages.m
no_victim_skips_reads.settings := $(messages_set.settings) $(call set,VICTIM_SKIPS_READS,false)
no_victim_skips_reads.expect := BIRspI while a group holds the line or will get it

no_retirement_bypass.source := pipeline.m
no_retirement_bypass.settings := $(call set,RETIREMENT_BYPASS,false) $(call set,CHECK_AGE,false)
no_retirement_bypass.expect := every request completes

no_replay_match.source := pipeline.m
no_replay_match.settings := $(call set,REPLAY_MATCH,false) $(call set,CHECK_AGE,false)
no_replay_match.expect := BIRsp[IS] while a group holds

no_newest_allocation_compare.source := pipeline.m
no_newest_allocation_compare.settings := $(call set,NEWEST_ALLOCATION_COMPARE,false)
no_newest_allocation_compare.expect := one MemRd out a line

no_newest_compare_covers_replay.source := pipeline.m
no_newest_compare_covers_replay.settings := $(pipeline_set.settings) $(call set,NEWEST_COMPARE_COVERS_REPLAY,false)
no_newest_compare_covers_replay.expect := BIRspI while a group holds the line or will get it

.PHONY: model counterexamples clean $(RUNS) $(CASES)

model: $(RUNS)

counterexamples: $(CASES)

# verifier from a model with its settings, rebuilt on every call
$(BUILD)/%: FORCE
	@mkdir -p $(BUILD)
	@sed -e '' $($*.settings) $(SOURCE)/$($*.source) > $@.m
	@$(RUMUR) --quiet --threads $(THREADS) --output $@.c $@.m
	@$(CC) $(CFLAGS) -o $@ $@.c -lpthread

FORCE:

$(RUNS): %: $(BUILD)/%
	@cd $(BUILD) && /usr/bin/time -f "%e s, %M KB" -o $*.time timeout $(LIMIT) nice ./$* > $*.log 2>&1 || \
	    { grep -E "failed|violated|error|deadlock" $*.log | grep -v "^ *thread" | head -5; \
	      echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; }
	@echo "$*: PASS, $$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -1 | sed 's/^\s*//; s/\.$$//'), $$(cat $(BUILD)/$*.time)"

# one thread, so that the search order and the counterexample are the same on every run
$(addprefix $(BUILD)/,$(CASES)): THREADS := 1

# a counterexample passes when the verifier fails with the expected message
$(CASES): %: $(BUILD)/%
	@cd $(BUILD) && { timeout $(LIMIT) nice ./$* > $*.log 2>&1; test $$? -eq 1; } && \
	    grep -q "$($*.expect)" $*.log && \
	    echo "$*: counterexample found, $$(grep -c 'fired\.$$' $*.log) steps" || \
	    { echo "$*: expected counterexample not found, see $(BUILD)/$*.log"; exit 1; }

clean:
	rm -rf $(BUILD)
