SHELL := /bin/bash
BUILD ?= build
FUNCTION_JOBS ?= 6
SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=

.PHONY: all ci unit bench signoff-function early model signoff clean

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

# the function checks run beside the flow, which takes eight threads
CI_SIM_CHECKS = check-xprop check-xprop-fault check-scan check-scan-fault

ci: unit
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-function > $(BUILD)/signoff-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory flow-ci $(CI_SIM_CHECKS); flow=$$?; \
	wait $$function; result=$$?; \
	echo "== signoff-function"; cat $(BUILD)/signoff-function.log; \
	echo "flow-ci exit $$flow, signoff-function exit $$result"; \
	[ $$flow = 0 ] && [ $$result = 0 ]

# the whole sign-off of the final layout, then the project's own scripts; every
# step runs, and the target fails if any of them failed
OWN_CHECKS = check-floorplan check-layout check-cells check-clock-tree check-idle-power \
	check-scan check-xprop equivalence

signoff: final views
	@status=0; \
	signoff run signoff/tnr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
