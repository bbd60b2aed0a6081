RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIMEOUT ?= 300
BUILD ?= ../build/model

SHELL := /bin/bash
.DELETE_ON_ERROR:

# model sizes
CACHE_SMALL := GROUPS=2 PARTS=4 SPLITS=4
CACHE_LONG := GROUPS=3 PARTS=6 SPLITS=8 CHECK_LIVENESS=false
ARB_TWO := CHANNELS=2 PATTERNS=25 DRAIN_CYCLES=4
ARB_WIDE := CHANNELS=2 ADDRS=3 CHOICES=7 NARROW_CHOICES=4 PATTERNS=49

# passing runs: model | constants
PASS_RUNS := cache_blocks cache_wrap cache_long arb_two arb_deep arb_three

cache_blocks := cache_protocol | $(CACHE_SMALL) BLOCK_PARTS=2
cache_wrap := cache_protocol | $(CACHE_SMALL) FIRST_PART=6 EPOCH_PARTS=1 EPOCHS=8
cache_long := cache_protocol | $(CACHE_LONG)
arb_two := arbitration | $(ARB_TWO)
arb_deep := arbitration | $(ARB_WIDE) FILL_DEPTH=4
arb_three := arbitration | CHANNELS=3 WIDE_CHANNELS=2

# runs that must fail: model | constants | expected message
FAIL_RUNS := half_range_only block_without_reach reach_every_lane epoch_kills_current \
  finished_lanes_counted stale_part_ready unsigned_min abort_race pass_depth \
  same_index_fetched no_tag_clear walker_not_waiting abort_counted ready_out_of_order \
  no_merge no_skid no_forced_fill return_by_centre skid_granted_first drain_bound

half_range_only := cache_protocol | $(CACHE_LONG) EPOCH_PARTS=0 REACHED_RULE=0 | deadlock
block_without_reach := cache_protocol | $(CACHE_SMALL) BLOCK_PARTS=2 REACHED_RULE=0 | deadlock
reach_every_lane := cache_protocol | $(CACHE_SMALL) BLOCK_PARTS=2 REACHED_RULE=2 | deadlock
epoch_kills_current := cache_protocol | $(CACHE_LONG) KILL_BACK=0 | invariant "ready parts resident" failed
finished_lanes_counted := cache_protocol | $(CACHE_SMALL) SKIP_FINISHED_LANES=false | deadlock
stale_part_ready := cache_protocol | $(CACHE_SMALL) WALK_FRAME_CHECK=false | pass bit of another part
unsigned_min := cache_protocol | $(CACHE_SMALL) FIRST_PART=6 EPOCH_PARTS=1 EPOCHS=8 MODULAR_MIN=false | line replaced while a lane still needs it
abort_race := cache_protocol | $(CACHE_SMALL) ABORT_HANDSHAKE=false | pass bit of another part
pass_depth := cache_protocol | $(CACHE_SMALL) LEAD=2 | pass bit of another part
same_index_fetched := cache_protocol | $(CACHE_SMALL) PASS_SAME_INDEX=false | line replaced while a lane still needs it
no_tag_clear := cache_protocol | $(CACHE_SMALL) CLEAR_AT_FRAME_END=false | invariant "ready parts resident" failed
walker_not_waiting := cache_protocol | $(CACHE_SMALL) WAIT_FOR_LANES=false | lane read a line that is not resident
abort_counted := cache_protocol | $(CACHE_SMALL) ABORT_UNCOUNTS=false | deadlock
ready_out_of_order := cache_protocol | $(CACHE_SMALL) CUMULATIVE_READY=false | invariant "ready parts resident" failed
no_merge := arbitration | $(ARB_TWO) MERGE_SAME_ADDRESS=false | request for the granted address left waiting
no_skid := arbitration | $(ARB_TWO) SKID_ENTRY=false | request queue overflow
no_forced_fill := arbitration | $(ARB_WIDE) FORCE_WHEN_FULL=false | fill buffer overflow
return_by_centre := arbitration | $(ARB_TWO) GRANT_TABLE=false | tap returned the wrong word
skid_granted_first := arbitration | $(ARB_TWO) CENTRE_ONLY=false | tap return out of order
drain_bound := arbitration | CHANNELS=2 PATTERNS=25 DRAIN_CYCLES=3 | crossbar did not drain

space := $(subst ,, )
field = $(strip $(subst ~, ,$(word $(2),$(subst |, ,$(subst $(space),~,$($(1)))))))
model_of = $(call field,$(1),1)
constants_of = $(call field,$(1),2)
message_of = $(call field,$(1),3)

overrides = $(foreach kv,$(1),-e 's/^\(  $(firstword $(subst =, ,$(kv))) :\).*;/\1 $(lastword $(subst =, ,$(kv)));/')

.PHONY: model rumur
model: $(foreach run,$(PASS_RUNS) $(FAIL_RUNS),$(BUILD)/$(run).result)
	@printf '%-24s %-8s %12s %8s\n' run result states seconds
	@cat $^

rumur:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

# $(1) run name, $(2) threads, $(3) expected message or empty
define verify
$(BUILD)/$(1).result: $(call model_of,$(1)).m Makefile | rumur
	@mkdir -p $(BUILD)
	sed $(call overrides,$(call constants_of,$(1))) $(call model_of,$(1)).m > $(BUILD)/$(1).m
	@for kv in $(call constants_of,$(1)); do \
	  grep -q "^  $$$${kv%%=*} : $$$${kv#*=};$$$$" $(BUILD)/$(1).m \
	    || { echo "$(1): constant $$$${kv%%=*} not set"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(2) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1).bin $(BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$(1).bin > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' $(BUILD)/$(1).log); \
	if [ $$$$status -eq 124 ]; then echo "$(1): over $(TIMEOUT) s"; exit 1; fi; \
	if [ -z "$$$$states" ] || [ "$$$$states" -eq 0 ]; then echo "$(1): no states explored"; exit 1; fi; \
	if [ -z '$(3)' ]; then \
	  [ $$$$status -eq 0 ] && grep -q "No error found" $(BUILD)/$(1).log \
	    || { echo "$(1): errors, see $(BUILD)/$(1).log"; exit 1; }; \
	  result=pass; \
	else \
	  [ $$$$status -ne 0 ] && grep -A3 "error trace for" $(BUILD)/$(1).log | grep -qF '$(3)' \
	    || { echo "$(1): expected '$(3)', see $(BUILD)/$(1).log"; exit 1; }; \
	  result=caught; \
	fi; \
	printf '%-24s %-8s %12s %8s\n' $(1) $$$$result "$$$$states" $$$$seconds > $$@
endef

$(foreach run,$(PASS_RUNS),$(eval $(call verify,$(run),$(THREADS),)))
$(foreach run,$(FAIL_RUNS),$(eval $(call verify,$(run),1,$(call message_of,$(run)))))
