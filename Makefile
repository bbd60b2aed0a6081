SHELL := /bin/bash
BUILD ?= build

.PHONY: all ci unit bench signoff-function early model signoff clean

all: ci

unit:
	@set -e; for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script; done

bench:
	bash tests/bench/run.sh all

signoff-function:
	signoff run signoff/tnr.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/function

-include flow.mk
-include sim.mk
-include checks.mk
-include model/model.mk

ci: unit signoff-function flow-ci

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
