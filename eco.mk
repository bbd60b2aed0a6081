# functional ECOs on the frozen design: a copy holds rtl/, tb/, tests/ and design.json of
# this checkout with the ECO patches applied, and runs from its own root
ECO_BUILD = $(BUILD)/eco
ECO_SOURCES = rtl tb tests design.json
ECO_PATCHES_base =
ECO_PATCHES_eco1 = eco/eco1.patch
ECO_PATCHES_rev = eco/eco1.patch eco/eco2.patch

.PHONY: eco1-src rev-src eco1-unit rev-unit eco1-bench rev-bench eco1-waits eco-faults \
	eco1-diff eco2-diff FORCE

# checksums of the sources and patches, rewritten only when they change
.PRECIOUS: $(ECO_BUILD)/%/inputs.sha
$(ECO_BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_SOURCES) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES_$*) /dev/null; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_BUILD)/%/src/.patched: $(ECO_BUILD)/%/inputs.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SOURCES) $(@D)/
	@for patch in $(ECO_PATCHES_$*); do \
	  echo "patch $$patch"; \
	  patch -d $(@D) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || { \
	    echo "ERROR: $$patch does not apply to the sources of this checkout, so it must be regenerated"; exit 1; }; \
	done
	@# the unit scripts find their root through git
	git init -q $(@D)
	@touch $@

eco1-src: $(ECO_BUILD)/eco1/src/.patched
rev-src: $(ECO_BUILD)/rev/src/.patched

# ECO 1 with the frozen crossbar, that is fixed priority: the waits before the change,
# and a fault that the rotation checks must catch
$(ECO_BUILD)/fixed/src/.patched: $(ECO_BUILD)/eco1/src/.patched rtl/tnr_tap_xbar.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(addprefix $(ECO_BUILD)/eco1/src/,$(ECO_SOURCES)) $(@D)/
	cp rtl/tnr_tap_xbar.sv $(@D)/rtl/
	@! cmp -s rtl/tnr_tap_xbar.sv $(ECO_BUILD)/eco1/src/rtl/tnr_tap_xbar.sv || { \
	  echo "ERROR: ECO 1 leaves the crossbar unchanged"; exit 1; }
	git init -q $(@D)
	@touch $@

# the revision whose limit cuts a sample at the limit where prev > cur, by a carry in of one
$(ECO_BUILD)/cut/src/.patched: $(ECO_BUILD)/rev/src/.patched
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(addprefix $(ECO_BUILD)/rev/src/,$(ECO_SOURCES)) $(@D)/
	sed -i "s/^\( *\)11'(e_diff\[10\]);/\111'd1;/" $(@D)/rtl/tnr_warp_lane.sv
	@[ "$$(diff $(ECO_BUILD)/rev/src/rtl/tnr_warp_lane.sv $(@D)/rtl/tnr_warp_lane.sv | grep -c '^<')" = 1 ] || { \
	  echo "ERROR: the limit compare was not changed exactly once"; exit 1; }
	git init -q $(@D)
	@touch $@

# the repository's unit benches and bench, run in a copy; every unit bench runs, and the
# ones that failed are listed at the end
define eco_unit
	@cd $(1) && failed=""; \
	for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script || failed="$$failed $$script"; done; \
	[ -z "$$failed" ] || { echo "unit benches failed:$$failed"; exit 1; }
endef

eco1-unit: eco1-src
	$(call eco_unit,$(ECO_BUILD)/eco1/src)

rev-unit: rev-src
	$(call eco_unit,$(ECO_BUILD)/rev/src)

eco1-bench: eco1-src
	cd $(ECO_BUILD)/eco1/src && bash tests/bench/run.sh all

rev-bench: rev-src
	cd $(ECO_BUILD)/rev/src && bash tests/bench/run.sh all

# longest wait per tap channel in the conflicts run, fixed priority against ECO 1
eco1-waits: $(ECO_BUILD)/fixed/src/.patched $(ECO_BUILD)/eco1/src/.patched
	bash eco/conflict_waits.sh $(ECO_BUILD)/fixed/src $(ECO_BUILD)/eco1/src | tee $(ECO_BUILD)/waits.txt

# each new check must fail on its fault: fixed priority in the crossbar bench, the limit
# off by one in the lane bench and the bench's limit run, and a bench that takes a limit
# written during a frame as applying at once. A check that fails on the revision itself
# cannot judge its fault and fails
ECO_FAULTS = $(ECO_BUILD)/faults

# name, root and command of the good run, root and command of the faulty run, pattern of
# the faulty run's report
define eco_fault
	@mkdir -p $(ECO_FAULTS)
	@(cd $(2) && $(3)) > $(ECO_FAULTS)/$(1)_good.log 2>&1; good=$$?; \
	(cd $(4) && $(5)) > $(ECO_FAULTS)/$(1).log 2>&1; bad=$$?; \
	if [ $$good != 0 ]; then \
	  echo "$(1): not judged, the check fails without the fault ($(ECO_FAULTS)/$(1)_good.log)"; echo $(1) >> $(ECO_FAULTS)/failed; \
	elif [ $$bad = 0 ]; then \
	  echo "$(1): the fault passed"; echo $(1) >> $(ECO_FAULTS)/failed; \
	elif ! grep -qE '$(6)' $(ECO_FAULTS)/$(1).log; then \
	  echo "$(1): failed for another reason ($(ECO_FAULTS)/$(1).log)"; echo $(1) >> $(ECO_FAULTS)/failed; \
	else \
	  echo "$(1): caught, $$(grep -m1 -oE '$(6).*' $(ECO_FAULTS)/$(1).log | cut -c1-150)"; \
	fi
endef

eco-faults: $(ECO_BUILD)/fixed/src/.patched $(ECO_BUILD)/cut/src/.patched $(ECO_BUILD)/rev/src/.patched
	@rm -f $(ECO_FAULTS)/failed
	$(call eco_fault,fixed_priority,$(ECO_BUILD)/eco1/src,bash tests/unit/xbar/run.sh,$(ECO_BUILD)/fixed/src,bash tests/unit/xbar/run.sh,rotation: start|grant)
	@for lanes in 4 1; do \
	  $(ECO_BUILD)/fixed/src/build/h_cache/unit_xbar/obj$$lanes/tb_xbar +verilator+error+limit+100000 \
	    > $(ECO_FAULTS)/fixed_priority_lanes$$lanes.log 2>&1; \
	  echo "fixed_priority, LANES=$$lanes: $$(grep -c 'Error.*rotation: start' $(ECO_FAULTS)/fixed_priority_lanes$$lanes.log) rotation contests and $$(grep -c 'Error.*grant' $(ECO_FAULTS)/fixed_priority_lanes$$lanes.log) grant cycles failed"; \
	done
	$(call eco_fault,limit_lane,$(ECO_BUILD)/rev/src,bash tests/unit/lane/run.sh,$(ECO_BUILD)/cut/src,bash tests/unit/lane/run.sh,error: output)
	$(call eco_fault,limit_bench,$(ECO_BUILD)/rev/src,bash tests/bench/run.sh limit,$(ECO_BUILD)/cut/src,bash tests/bench/run.sh limit,output: frame)
	$(call eco_fault,limit_at_write,$(ECO_BUILD)/rev/src,bash tests/bench/run.sh limit,$(ECO_BUILD)/rev/src,bash tests/bench/run.sh limit +limit_at_write=1,output: frame)
	@[ ! -f $(ECO_FAULTS)/failed ] || { echo "eco-faults: FAIL ($$(cat $(ECO_FAULTS)/failed | tr '\n' ' '))"; exit 1; }
	@echo "eco-faults: every fault was caught"

# patches from edited copies: the frozen sources against the ECO 1 copy, and that against
# the revision
eco1-diff:
	@[ -d $(ECO_BUILD)/base/src ] || $(MAKE) --no-print-directory $(ECO_BUILD)/base/src/.patched
	bash eco/tree_diff.sh $(ECO_BUILD)/base/src $(ECO_BUILD)/eco1/src > eco/eco1.patch

eco2-diff:
	bash eco/tree_diff.sh $(ECO_BUILD)/eco1/src $(ECO_BUILD)/rev/src > eco/eco2.patch
