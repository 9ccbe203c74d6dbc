# ============================================================================
# Makefile    protocol model checks with rumur
# ============================================================================

BUILD   := $(abspath $(CURDIR)/../build/formal)
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 2
TIMEOUT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off

# ============================================================================
# Runs
# ============================================================================

# Each run is NAME:MODEL:SETTINGS:RESULT. SETTINGS are CONST=VALUE pairs joined
# by '+', or '-' for none. RESULT is 'pass' or the failed property, with '_'
# for spaces. A run that should fail passes only if that property fails.

# sizes at which the discard rule before R17 lets a late piece through
MSG_OPEN   := NUM_LINES=4+NUM_DOORBELLS=4+PORT_DEPTH=3+NUM_DISCARD=1+TABLE_TRAFFIC=false
MSG_QUEUE1 := NUM_LINES=4+NUM_DOORBELLS=4+PORT_DEPTH=2+NUM_DISCARD=1+TABLE_TRAFFIC=false+NUM_QUEUES=1
MSG_STALL  := NUM_LINES=3+NUM_DOORBELLS=3+PORT_DEPTH=2+NUM_DISCARD=1+TABLE_TRAFFIC=false+NUM_QUEUES=1
PIPE_OPEN  := NUM_CONTEXTS=3+NUM_LINES=4+NUM_DOORBELLS=4+NUM_DISCARD=1
PIPE_STALL := NUM_CONTEXTS=3+NUM_LINES=3+NUM_QUEUES=1+NUM_DISCARD=1

CHECKS := \
  reasm_msg:reasm_msg:-:pass \
  reasm_msg_list1:reasm_msg:NUM_DISCARD=1:pass \
  reasm_msg_quarters:reasm_msg:NUM_BYTES=4+TABLE_TRAFFIC=false:pass \
  reasm_msg_ctx2:reasm_msg:NUM_CONTEXTS=2:pass \
  reasm_msg_stall:reasm_msg:$(MSG_STALL):pass \
  reasm_msg_stall_lines:reasm_msg:$(MSG_STALL)+NUM_OVERLOAD=3:pass \
  merge_pipe:merge_pipe:-:pass \
  merge_pipe_ctx3:merge_pipe:NUM_CONTEXTS=3:pass \
  merge_pipe_ctx2:merge_pipe:NUM_CONTEXTS=2+DRAIN_LIMIT=28:pass \
  merge_pipe_stall:merge_pipe:$(PIPE_STALL)+DRAIN_LIMIT=28:pass \
  merge_pipe_stall_lines:merge_pipe:$(PIPE_STALL)+NUM_OVERLOAD=3+DRAIN_LIMIT=32:pass

OLD := \
  old_tick_rule:reasm_msg:OLD_TICK_RULE=true+OLD_DISCARD_RULE=true:late_piece_reaches_a_context \
  old_full_list:reasm_msg:OLD_FULL_LIST=true+NUM_DISCARD=1:late_piece_reaches_a_context \
  stall_ages_entry:reasm_msg:OLD_DISCARD_RULE=true+$(MSG_OPEN)+DRAIN_LIMIT=40:late_piece_reaches_a_context \
  stall_queue1:reasm_msg:OLD_DISCARD_RULE=true+$(MSG_QUEUE1)+DRAIN_LIMIT=40:late_piece_reaches_a_context \
  stall_small:reasm_msg:OLD_DISCARD_RULE=true+$(MSG_STALL)+DRAIN_LIMIT=40:late_piece_reaches_a_context \
  held_behind_miss:reasm_msg:OLD_DISCARD_RULE=true+NUM_CONTEXTS=2+DRAIN_LIMIT=40:late_piece_reaches_a_context \
  no_discard_list:reasm_msg:NO_DISCARD_LIST=true+LATE_PIECE_CHECK=false:spliced_doorbell \
  no_table_token:reasm_msg:NO_TABLE_TOKEN=true:spliced_doorbell \
  token_keeps_entry:reasm_msg:TOKEN_KEEPS_ENTRY=true:discard_drops_a_live_doorbell \
  unguarded_table:reasm_msg:UNGUARDED_TABLE=true:late_piece_reaches_a_context \
  msg_order:reasm_msg:MUTATION=1:queue_order \
  msg_no_hit:reasm_msg:MUTATION=2:one_owner_per_line_and_doorbell \
  msg_admission:reasm_msg:MUTATION=3+NUM_DOORBELLS=4:miss_without_a_free_context \
  msg_queue:reasm_msg:MUTATION=4:doorbell_sent_to_another_queue \
  msg_drain:reasm_msg:MUTATION=5:drains_when_traffic_stops \
  msg_no_restart:reasm_msg:MUTATION=6+$(MSG_STALL):late_piece_reaches_a_context \
  msg_no_overload:reasm_msg:MUTATION=8+$(MSG_STALL):drains_when_traffic_stops \
  msg_no_flag_restart:reasm_msg:MUTATION=9+$(MSG_STALL):late_piece_reaches_a_context \
  msg_no_flag:reasm_msg:NO_OVERLOAD_FLAG=true+$(MSG_STALL):late_piece_reaches_a_context \
  msg_flag_only:reasm_msg:OLD_OVERLOAD_FLAG=true+$(MSG_STALL)+NUM_OVERLOAD=3:good_doorbell_dropped_on_an_unlisted_line \
  old_offer_rule:merge_pipe:OLD_OFFER_RULE=true:miss_without_a_free_context \
  old_admission:merge_pipe:OLD_ADMISSION=true+NUM_CONTEXTS=2:miss_without_a_free_context \
  old_slot_credit:merge_pipe:OLD_SLOT_CREDIT=true:slot_write_without_a_free_slot \
  pipe_tick_rule:merge_pipe:OLD_TICK_RULE=true+OLD_DISCARD_RULE=true+NUM_CONTEXTS=3:late_piece_reaches_a_context \
  pipe_full_list:merge_pipe:OLD_FULL_LIST=true+NUM_DISCARD=1:late_piece_reaches_a_context \
  pipe_splice:merge_pipe:OLD_FULL_LIST=true+NUM_DISCARD=1+LATE_PIECE_CHECK=false:spliced_doorbell \
  pipe_stall_ages_entry:merge_pipe:OLD_DISCARD_RULE=true+$(PIPE_STALL)+DRAIN_LIMIT=40:late_piece_reaches_a_context \
  pipe_stall_open:merge_pipe:OLD_DISCARD_RULE=true+$(PIPE_OPEN)+DRAIN_LIMIT=40:late_piece_reaches_a_context \
  pipe_ctx2_ages_entry:merge_pipe:OLD_DISCARD_RULE=true+NUM_CONTEXTS=2+DRAIN_LIMIT=40:late_piece_reaches_a_context \
  alloc_wins:merge_pipe:ALLOC_WINS=true:drains_when_traffic_stops \
  pipe_order:merge_pipe:MUTATION=1:queue_order \
  pipe_queue:merge_pipe:MUTATION=2:doorbell_sent_to_another_queue \
  pipe_drain:merge_pipe:MUTATION=3:drains_when_traffic_stops \
  pipe_missing:merge_pipe:MUTATION=4:discard_drops_a_live_doorbell \
  pipe_no_hit:merge_pipe:MUTATION=5:one_owner_per_line_and_doorbell \
  pipe_no_restart:merge_pipe:MUTATION=6+$(PIPE_STALL)+DRAIN_LIMIT=28:late_piece_reaches_a_context \
  pipe_no_overload:merge_pipe:MUTATION=8+$(PIPE_STALL):drains_when_traffic_stops \
  pipe_no_flag_restart:merge_pipe:MUTATION=9+$(PIPE_STALL)+DRAIN_LIMIT=28:late_piece_reaches_a_context \
  pipe_no_flag:merge_pipe:NO_OVERLOAD_FLAG=true+$(PIPE_STALL)+DRAIN_LIMIT=28:late_piece_reaches_a_context \
  pipe_flag_only:merge_pipe:OLD_OVERLOAD_FLAG=true+$(PIPE_STALL)+NUM_OVERLOAD=3+DRAIN_LIMIT=28:good_doorbell_dropped_on_an_unlisted_line

# runs that do not finish within the time limit
LARGE := \
  reasm_msg_queue1:reasm_msg:$(MSG_QUEUE1)+DRAIN_LIMIT=32:pass \
  reasm_msg_open:reasm_msg:$(MSG_OPEN)+DRAIN_LIMIT=40:pass \
  merge_pipe_open:merge_pipe:$(PIPE_OPEN)+DRAIN_LIMIT=40:pass

field = $(word $(2),$(subst :, ,$(1)))
names = $(foreach r,$(1),$(call field,$(r),1))

# one verifier at a time, so the thread count stays as set
.NOTPARALLEL:

.PHONY: all old large clean
all: $(addprefix $(BUILD)/,$(addsuffix .done,$(call names,$(CHECKS))))
old: $(addprefix $(BUILD)/,$(addsuffix .done,$(call names,$(OLD))))
large: $(addprefix $(BUILD)/,$(addsuffix .done,$(call names,$(LARGE))))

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

$(foreach r,$(CHECKS) $(OLD) $(LARGE),$(eval $(call run_rules,$(r))))

clean:
	rm -rf $(BUILD)
