# ============================================================================
# Makefile    protocol model checks with rumur
# ============================================================================

BUILD   := $(abspath $(CURDIR)/../build/formal)
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 4
TIMEOUT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off

# ============================================================================
# Runs
# ============================================================================

# Each run is NAME:MODEL:SETTINGS:RESULT. SETTINGS are CONST=VALUE pairs joined
# by '+', or '-' for none. RESULT is 'pass' or the failed property, with '_'
# for spaces. A run that should fail passes only if that property fails.

CHECKS := \
  reasm_msg:reasm_msg:-:pass \
  reasm_msg_list1:reasm_msg:NUM_DISCARD=1:pass \
  reasm_msg_quarters:reasm_msg:NUM_BYTES=4+TABLE_TRAFFIC=false:pass \
  merge_pipe:merge_pipe:-:pass \
  merge_pipe_ctx3:merge_pipe:NUM_CONTEXTS=3:pass

OLD := \
  old_tick_rule:reasm_msg:OLD_TICK_RULE=true:late_piece_reaches_a_context \
  old_full_list:reasm_msg:OLD_FULL_LIST=true+NUM_DISCARD=1:late_piece_reaches_a_context \
  no_discard_list:reasm_msg:NO_DISCARD_LIST=true+LATE_PIECE_CHECK=false:spliced_doorbell \
  no_table_token:reasm_msg:NO_TABLE_TOKEN=true:spliced_doorbell \
  token_keeps_entry:reasm_msg:TOKEN_KEEPS_ENTRY=true:discard_drops_a_live_doorbell \
  unguarded_table:reasm_msg:UNGUARDED_TABLE=true:late_piece_reaches_a_context \
  msg_order:reasm_msg:MUTATION=1:queue_order \
  msg_no_hit:reasm_msg:MUTATION=2:one_owner_per_line_and_doorbell \
  msg_admission:reasm_msg:MUTATION=3+NUM_DOORBELLS=4:miss_without_a_free_context \
  msg_queue:reasm_msg:MUTATION=4:doorbell_sent_to_another_queue \
  msg_drain:reasm_msg:MUTATION=5:drains_when_traffic_stops \
  old_offer_rule:merge_pipe:OLD_OFFER_RULE=true:miss_without_a_free_context \
  old_admission:merge_pipe:OLD_ADMISSION=true+NUM_CONTEXTS=2:miss_without_a_free_context \
  old_slot_credit:merge_pipe:OLD_SLOT_CREDIT=true:slot_write_without_a_free_slot \
  pipe_tick_rule:merge_pipe:OLD_TICK_RULE=true+NUM_CONTEXTS=3:late_piece_reaches_a_context \
  pipe_full_list:merge_pipe:OLD_FULL_LIST=true+NUM_DISCARD=1:late_piece_reaches_a_context \
  pipe_splice:merge_pipe:OLD_FULL_LIST=true+NUM_DISCARD=1+LATE_PIECE_CHECK=false:spliced_doorbell \
  alloc_wins:merge_pipe:ALLOC_WINS=true:drains_when_traffic_stops \
  pipe_order:merge_pipe:MUTATION=1:queue_order \
  pipe_queue:merge_pipe:MUTATION=2:doorbell_sent_to_another_queue \
  pipe_drain:merge_pipe:MUTATION=3:drains_when_traffic_stops \
  pipe_missing:merge_pipe:MUTATION=4:discard_drops_a_live_doorbell \
  pipe_no_hit:merge_pipe:MUTATION=5:one_owner_per_line_and_doorbell

# cases the current rules do not yet cover, expected to fail until they do
OPEN := \
  stall_ages_entry:reasm_msg:NUM_LINES=4+NUM_DOORBELLS=4+PORT_DEPTH=3+NUM_DISCARD=1+TABLE_TRAFFIC=false:late_piece_reaches_a_context

# a candidate rule for the open case, not yet in the specification: discard
# entries age only while the block does not hold ingress, and a flush with
# the list full sets an overflow flag, under which a split-doorbell beat that
# hits no open context is dropped; the open case at a reduced size, a fault
# that must fail, and the passing checks under the rule
CANDIDATE := \
  cand_open_small:reasm_msg:NUM_LINES=4+NUM_DOORBELLS=4+PORT_DEPTH=2+NUM_DISCARD=1+TABLE_TRAFFIC=false+NUM_QUEUES=1+LIST_OVERFLOW=true+FREEZE_HELD=true+DRAIN_LIMIT=40:pass \
  cand_no_renew:reasm_msg:NUM_LINES=4+NUM_DOORBELLS=4+PORT_DEPTH=2+NUM_DISCARD=1+TABLE_TRAFFIC=false+NUM_QUEUES=1+LIST_OVERFLOW=true+FREEZE_HELD=true+DRAIN_LIMIT=40+OVERFLOW_NO_RENEW=true:late_piece_reaches_a_context \
  cand_reasm_msg:reasm_msg:LIST_OVERFLOW=true+FREEZE_HELD=true+DRAIN_LIMIT=40:pass \
  cand_reasm_msg_list1:reasm_msg:NUM_DISCARD=1+LIST_OVERFLOW=true+FREEZE_HELD=true+DRAIN_LIMIT=40:pass \
  cand_merge_pipe:merge_pipe:LIST_OVERFLOW=true+FREEZE_HELD=true+DRAIN_LIMIT=40:pass

field = $(word $(2),$(subst :, ,$(1)))
names = $(foreach r,$(1),$(call field,$(r),1))

# one verifier at a time, so the thread count stays as set
.NOTPARALLEL:

.PHONY: all old open candidate clean
all: $(addprefix $(BUILD)/,$(addsuffix .done,$(call names,$(CHECKS))))
old: $(addprefix $(BUILD)/,$(addsuffix .done,$(call names,$(OLD))))
open: $(addprefix $(BUILD)/,$(addsuffix .done,$(call names,$(OPEN))))
candidate: $(addprefix $(BUILD)/,$(addsuffix .done,$(call names,$(CANDIDATE))))

$(BUILD):
	mkdir -p $@

# ============================================================================
# Model, verifier, result
# ============================================================================

# Settings are applied with sed to the constant lines of a copy of the model.
# A setting whose line is not found stops the run.
define run_rules
$(BUILD)/$(call field,$(1),1).m: $(call field,$(1),2).m Makefile | $(BUILD)
	cp $$< $$@.tmp
	for setting in $(subst +, ,$(filter-out -,$(call field,$(1),3))); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name *: \)[a-z0-9]*;/\1$$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name *: $$$$value;" $$@.tmp || { echo "setting $$$$setting not applied"; exit 1; }; \
	done
	mv $$@.tmp $$@

$(BUILD)/$(call field,$(1),1).c: $(BUILD)/$(call field,$(1),1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $$@ $$<

$(BUILD)/$(call field,$(1),1): $(BUILD)/$(call field,$(1),1).c
	$(CC) $(CFLAGS) -o $$@ $$< -lpthread

$(BUILD)/$(call field,$(1),1).done: $(BUILD)/$(call field,$(1),1)
	@rm -f $$@
	@start=$$$$(date +%s); \
	timeout $(TIMEOUT) $$< > $$<.log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $$<.log | tail -1); \
	expect="$(subst _, ,$(call field,$(1),4))"; \
	if [ $$$$status -eq 124 ]; then \
	  echo "FAIL $(call field,$(1),1): over $(TIMEOUT) s"; exit 1; \
	elif [ "$$$$expect" = "pass" ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $$<.log; then \
	    echo "PASS $(call field,$(1),1): $$$$states, $$$$seconds s"; \
	  else \
	    echo "FAIL $(call field,$(1),1): see $$<.log"; exit 1; \
	  fi; \
	elif [ $$$$status -eq 1 ] && grep -q "failed: .*$$$$expect" $$<.log; then \
	  echo "PASS $(call field,$(1),1): fails as expected, $$$$expect, $$$$states, $$$$seconds s"; \
	else \
	  echo "FAIL $(call field,$(1),1): expected to fail with $$$$expect, see $$<.log"; exit 1; \
	fi
	@touch $$@
endef

$(foreach r,$(CHECKS) $(OLD) $(OPEN) $(CANDIDATE),$(eval $(call run_rules,$(r))))

clean:
	rm -rf $(BUILD)
