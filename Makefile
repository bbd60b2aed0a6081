SHELL := /bin/bash
BUILD ?= build

# settings of one sign-off configuration, read ahead of every other file where
# its sign-off and own checks run (signoff-NAME)
SIGNOFF_BASE = tnr
ifdef SIGNOFF_CONFIG
-include signoff/$(SIGNOFF_CONFIG).mk
ifneq ($(SIGNOFF_CONFIG),$(SIGNOFF_BASE))
CHECK_BUILD ?= $(BUILD)/$(SIGNOFF_CONFIG)/checks
SIM_BUILD ?= $(BUILD)/$(SIGNOFF_CONFIG)/sim
endif
endif

FUNCTION_JOBS ?= 6
SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=

.PHONY: all ci unit bench signoff-function early model signoff signoff-config clean

all: ci

unit:
	@set -e; for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script; done

bench:
	bash tests/bench/run.sh all

signoff-function:
	signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/function

-include flow.mk
include flow_eco.mk
include tools/equivalence.mk
-include sim.mk
-include checks.mk
-include model/model.mk
include eco.mk

# the function checks run beside the flow, which takes eight threads
CI_SIM_CHECKS = check-xprop check-xprop-fault check-scan check-scan-fault

ci: unit bench
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-function > $(BUILD)/signoff-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory flow-ci $(CI_SIM_CHECKS); flow=$$?; \
	wait $$function; result=$$?; \
	echo "== signoff-function"; cat $(BUILD)/signoff-function.log; \
	echo "flow-ci exit $$flow, signoff-function exit $$result"; \
	[ $$flow = 0 ] && [ $$result = 0 ]

# every configuration signoff/NAME.toml (limits files aside) has a target signoff-NAME
SIGNOFF_CONFIGS = $(sort $(basename $(notdir $(filter-out %.limits.toml,$(wildcard signoff/*.toml)))))
SIGNOFF_TARGETS = $(addprefix signoff-,$(SIGNOFF_CONFIGS))
.PHONY: $(SIGNOFF_TARGETS)

# what a configuration builds and checks, unless signoff/NAME.mk says otherwise
SIGNOFF_LAYOUT ?= final views
OWN_CHECKS = check-floorplan check-layout check-cells check-clock-tree check-idle-power \
	check-scan check-xprop equivalence
SIGNOFF_OWN_CHECKS ?= $(OWN_CHECKS)

# every configuration in turn; each runs to its end, and the target fails if any failed
signoff:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "=== signoff-$$config"; \
	  $(MAKE) --no-print-directory signoff-$$config || { echo "signoff-$$config: FAIL"; status=1; }; \
	done; \
	exit $$status

$(SIGNOFF_TARGETS): signoff-%:
	@$(MAKE) --no-print-directory SIGNOFF_CONFIG=$* signoff-config

# one configuration: its layout and views, each goal by a make of its own without the
# configuration's settings, then the whole sign-off, then the own checks on that layout.
# The checks run with LAYOUT_READ_ONLY, so a missing layout file fails them and never
# starts the flow in the configuration's folder. The sign-off has a line of its own,
# away from any make call, so that make -n lists it and runs nothing.
SIGNOFF_EXIT = $(BUILD)/signoff/$(SIGNOFF_CONFIG).exit

signoff-config:
	@test -n "$(SIGNOFF_CONFIG)" || { echo "signoff-config needs SIGNOFF_CONFIG"; exit 1; }
	@for goal in $(SIGNOFF_LAYOUT); do \
	  case $$goal in *=*) echo "SIGNOFF_LAYOUT lists goals, not settings: $$goal"; exit 1;; esac; \
	  $(MAKE) --no-print-directory SIGNOFF_CONFIG= $$goal || exit 1; \
	done
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_EXIT)
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(SIGNOFF_CONFIG); \
	echo $$? > $(SIGNOFF_EXIT)
	@status=0; \
	[ "$$(cat $(SIGNOFF_EXIT) 2> /dev/null)" = 0 ] || { echo "signoff run signoff/$(SIGNOFF_CONFIG).toml: FAIL"; status=1; }; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory LAYOUT_READ_ONLY=1 $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
