# functional ECOs on the routed base. Each ECO synthesizes its patched copy of the
# sources, compares that netlist with the one before it, copies the changed logic into
# the database before it, routes it and finishes it as the flow's final stage does.
# ECO 1 starts from the base flow build (ECO_BASE), ECO 2 from ECO 1; rev holds both.
ECO_BUILD ?= $(BUILD)/eco
ECO_BASE ?= $(FLOW_BUILD)
ECO1 = $(ECO_BUILD)/eco1
ECO_REV = $(ECO_BUILD)/rev
ECO_THREADS ?= 4

# the patched copies of the sources (rtl, tb, tests, design.json), which eco.mk makes;
# their file lists are read once the copy exists
eco_rtl = $(1)/src/rtl/tnr_pkg.sv $(filter-out %/tnr_pkg.sv,$(sort $(wildcard $(1)/src/rtl/*.sv)))
ECO1_RTL = $(call eco_rtl,$(ECO1))
ECO_REV_RTL = $(call eco_rtl,$(ECO_REV))

ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeram_256x128.lib

# registers of ECO 2 whose enable no base gate carries; synthesis leaves them ungated,
# so that they join an existing leaf of the frozen clock tree
ECO2_UNGATED = eco/eco2_ungated.txt

# the router's own repair settings for an ECO, and its last repair on the routed design,
# kept with the tool layer
ECO_REPAIR_SETTINGS = tools/eco_repair.tcl
ECO_ROUTED_REPAIR = tools/eco_routed_repair.tcl
ECO_WIRING = tools/eco_wiring.tcl
# setup slack (ps) that an ECO keeps at the slow corner, as the base's flow does (+7.3 ps
# on the base database); below it the last repair runs and aims at it
ECO_SETUP_AIM = 10

# the flow run in an ECO's own folder, given the folder
eco_orfs = $(ORFS) WORK_HOME=$(abspath $(1)/orfs) TNR_REPORTS=$(abspath $(1)) \
	TNR_NETLIST=$(abspath $(1)/synth/tnr.v) TNR_OUTLINE=$(abspath $(1)/outline.mk) NUM_CORES=$(ECO_THREADS) \
	TNR_ECO_REPAIR_SETTINGS=$(CURDIR)/$(ECO_REPAIR_SETTINGS) TNR_ECO_ROUTED_REPAIR=$(CURDIR)/$(ECO_ROUTED_REPAIR) \
	TNR_ECO_SETUP_AIM=$(ECO_SETUP_AIM) TNR_ECO_WIRING=$(CURDIR)/$(ECO_WIRING)
eco_results = $(1)/orfs/results/asap7/tnr/base

.PHONY: eco1 rev eco1-moves rev-moves eco-moves-fault

eco1: $(ECO1)/final/tnr.gds $(ECO1)/design.json $(ECO1)/lanes.txt eco1-moves
rev: $(ECO_REV)/final/tnr.gds $(ECO_REV)/design.json $(ECO_REV)/lanes.txt rev-moves

# design.json of each patched copy, with its paths from the project's root, for its
# sign-off configuration
$(ECO1)/design.json: $(ECO1)/src/.patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO1)/src/design.json $(ECO1)/src $@

$(ECO_REV)/design.json: $(ECO_REV)/src/.patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_REV)/src/design.json $(ECO_REV)/src $@

# the database that an ECO starts from, its connectivity, and the edit list against the
# netlist before it, given the start folder, the ECO's folder and its name
define eco_patch
	mkdir -p $(2)
	cp $(1)/outline.mk $(2)/outline.mk
	TNR_ECO_START=$(abspath $(call eco_results,$(1)))/6_final.odb TNR_ECO_DUMP=$(abspath $(2))/start.txt \
	  $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(ECO_THREADS) flow/scripts/eco_dump.tcl \
	  > $(2)/dump.log 2>&1 || (tail -20 $(2)/dump.log; exit 1)
	python3 scripts/eco_patch.py --base $(1)/synth/tnr.v --revised $(2)/synth/tnr.v --layout $(2)/start.txt \
	  --liberty $(ECO_LIBERTY) --tag $(3) --out $(2)/patch.tcl --report $(2)/patch.txt \
	  > $(2)/patch.log 2>&1 || (cat $(2)/patch.log; exit 1)
	cat $(2)/patch.log
endef

# the ECO script on the start database, given the script, the start folder, the ECO's
# folder and its name; it writes 5_4_eco.odb for the final stage
define eco_run
	mkdir -p $(call eco_results,$(3))
	ln -sf $(abspath $(call eco_results,$(2)))/6_final.odb $(call eco_results,$(3))/eco_start.odb
	ln -sf $(abspath $(call eco_results,$(2)))/6_final.sdc $(call eco_results,$(3))/eco_start.sdc
	$(call eco_orfs,$(3)) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=5_5_$(4) \
	  TNR_ECO_PATCH=$(abspath $(3))/patch.tcl > $(3)/eco.log 2>&1 || (tail -30 $(3)/eco.log; exit 1)
	rm -f $(call eco_results,$(3))/eco_route.spef $(call eco_results,$(3))/eco_repair.spef \
	  $(call eco_results,$(3))/eco_routed.spef
endef

# fillers, the final database, DEF, netlist, SPEF and reports, then the merged GDS
define eco_final
	$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_report \
	  > $(1)/final.log 2>&1 || (tail -30 $(1)/final.log; exit 1)
	mkdir -p $(1)/final
	ln -f $(call eco_results,$(1))/6_final.def $(1)/final/tnr.def
	$(call eco_orfs,$(1)) do-gds > $(1)/gds.log 2>&1 || (tail -30 $(1)/gds.log; exit 1)
	ln -f $(call eco_results,$(1))/6_final.gds $(1)/final/tnr.gds
endef

eco_start_time = @mkdir -p $(1) && date +%s > $(1)/.start
eco_time = @echo "$(1) $$(( $$(date +%s) - $$(cat $(2)/.start) )) s" >> $(2)/times.txt

# the steps of both ECOs, each run again only when the content of an input changes. A
# configuration's own sign-off checks (SIGNOFF_CONFIG) read what these built and make none of it.
ifndef SIGNOFF_CONFIG
# each ECO's synthesis builds the operators of unchanged text as the synthesis before it
# did (its choices.txt), so that they match the cells that the layout keeps
$(ECO1)/synth/tnr.v: $(ECO1)/src/.patched constraints/tnr_func.sdc tools/synth.tcl $(TNR_LANES) \
                   $(ECO_BASE)/synth/tnr.v
	$(call eco_start_time,$(ECO1))
	$(call synthesize,$(@D),$(LANES),$(ECO1_RTL),,$(ECO_BASE)/synth/choices.txt)
	$(call eco_time,synth,$(ECO1))

# the lane count that the ECO's netlist was synthesized with, for its own checks
$(ECO1)/lanes.txt: $(ECO1)/synth/tnr.v
	cp $(TNR_LANES) $@

$(ECO1)/stamps/eco_patch.sha: $(ECO_BASE)/final/tnr.def $(ECO1)/synth/tnr.v FORCE
	$(call stamp,$(call eco_results,$(ECO_BASE))/6_final.odb $(ECO_BASE)/synth/tnr.v $(ECO1)/synth/tnr.v \
	  scripts/eco_patch.py flow/scripts/eco_dump.tcl)

$(ECO1)/patch.tcl: $(ECO1)/stamps/eco_patch.sha
	$(call eco_start_time,$(ECO1))
	$(call eco_patch,$(ECO_BASE),$(ECO1),eco1)
	$(call eco_time,patch,$(ECO1))

$(ECO1)/stamps/eco_run.sha: $(ECO1)/patch.tcl FORCE
	$(call stamp,$(call eco_results,$(ECO_BASE))/6_final.odb $(ECO1)/patch.tcl eco/eco1.tcl \
	  flow/scripts/eco_edits.tcl flow/scripts/reports.tcl flow/scripts/grt_setup.tcl flow/config.mk \
	  $(ECO_REPAIR_SETTINGS) $(ECO_ROUTED_REPAIR) $(ECO_WIRING) flow_eco.mk $(LAYOUT_SETTINGS))

$(call eco_results,$(ECO1))/5_4_eco.odb: $(ECO1)/stamps/eco_run.sha
	$(call eco_start_time,$(ECO1))
	$(call eco_run,eco/eco1.tcl,$(ECO_BASE),$(ECO1),eco1)
	$(call eco_time,eco,$(ECO1))

$(ECO1)/final/tnr.def: $(call eco_results,$(ECO1))/5_4_eco.odb flow/scripts/final.tcl
	$(call eco_start_time,$(ECO1))
	$(call eco_final,$(ECO1))
	$(call eco_time,final,$(ECO1))

$(ECO_REV)/synth/tnr.v: $(ECO_REV)/src/.patched constraints/tnr_func.sdc tools/synth.tcl $(TNR_LANES) \
                      $(ECO2_UNGATED) $(ECO1)/synth/tnr.v
	$(call eco_start_time,$(ECO_REV))
	$(call synthesize,$(@D),$(LANES),$(ECO_REV_RTL),$(ECO2_UNGATED),$(ECO1)/synth/choices.txt)
	$(call eco_time,synth,$(ECO_REV))

$(ECO_REV)/lanes.txt: $(ECO_REV)/synth/tnr.v
	cp $(TNR_LANES) $@

$(ECO_REV)/stamps/eco_patch.sha: $(ECO1)/final/tnr.def $(ECO_REV)/synth/tnr.v FORCE
	$(call stamp,$(call eco_results,$(ECO1))/6_final.odb $(ECO1)/synth/tnr.v $(ECO_REV)/synth/tnr.v \
	  scripts/eco_patch.py flow/scripts/eco_dump.tcl)

$(ECO_REV)/patch.tcl: $(ECO_REV)/stamps/eco_patch.sha
	$(call eco_start_time,$(ECO_REV))
	$(call eco_patch,$(ECO1),$(ECO_REV),eco2)
	$(call eco_time,patch,$(ECO_REV))

$(ECO_REV)/stamps/eco_run.sha: $(ECO_REV)/patch.tcl FORCE
	$(call stamp,$(call eco_results,$(ECO1))/6_final.odb $(ECO_REV)/patch.tcl eco/eco2.tcl \
	  flow/scripts/eco_edits.tcl flow/scripts/reports.tcl flow/scripts/grt_setup.tcl flow/config.mk \
	  $(ECO_REPAIR_SETTINGS) $(ECO_ROUTED_REPAIR) $(ECO_WIRING) flow_eco.mk $(LAYOUT_SETTINGS))

$(call eco_results,$(ECO_REV))/5_4_eco.odb: $(ECO_REV)/stamps/eco_run.sha
	$(call eco_start_time,$(ECO_REV))
	$(call eco_run,eco/eco2.tcl,$(ECO1),$(ECO_REV),eco2)
	$(call eco_time,eco,$(ECO_REV))

$(ECO_REV)/final/tnr.def: $(call eco_results,$(ECO_REV))/5_4_eco.odb flow/scripts/final.tcl
	$(call eco_start_time,$(ECO_REV))
	$(call eco_final,$(ECO_REV))
	$(call eco_time,final,$(ECO_REV))
endif

$(ECO1)/final/tnr.gds: $(ECO1)/final/tnr.def
$(ECO_REV)/final/tnr.gds: $(ECO_REV)/final/tnr.def

# hand-off views of each ECO's layout, beside its final database
.PHONY: eco1-views rev-views

eco1-views: $(ECO1)/final/tnr.gds
	@$(MAKE) --no-print-directory views VIEW_SOURCE=$(call eco_results,$(ECO1))

rev-views: $(ECO_REV)/final/tnr.gds
	@$(MAKE) --no-print-directory views VIEW_SOURCE=$(call eco_results,$(ECO_REV))

# cells added, removed, resized and moved against the base layout
CHECK_ECO_MOVES = python3 scripts/check_eco_moves.py $(ECO_BASE)/final/tnr.def

eco1-moves: $(ECO1)/final/tnr.def
	@set -o pipefail; $(CHECK_ECO_MOVES) $< --except-list $(ECO1)/frozen_except.toml | tee $(ECO1)/moves.txt

rev-moves: $(ECO_REV)/final/tnr.def
	@set -o pipefail; $(CHECK_ECO_MOVES) $< --except-list $(ECO_REV)/frozen_except.toml | tee $(ECO_REV)/moves.txt
	@python3 scripts/check_eco_moves.py $(ECO1)/final/tnr.def $< > $(ECO_REV)/moves_after_eco1.txt \
	  || { cat $(ECO_REV)/moves_after_eco1.txt; exit 1; }

# copies of ECO 1's layout with 2% of the cells shifted by a site, or with a clock gate
# added, must fail the check
eco-moves-fault: $(ECO1)/final/tnr.def
	python3 scripts/check_eco_moves.py --shift 2 --out $(ECO1)/shifted.def $(ECO_BASE)/final/tnr.def $<
	@if $(CHECK_ECO_MOVES) $(ECO1)/shifted.def > $(ECO1)/shifted.log 2>&1; then \
	  cat $(ECO1)/shifted.log; echo "check_eco_moves passed a layout with 2% of its cells shifted"; exit 1; \
	fi
	@grep '^FAIL moved' $(ECO1)/shifted.log || { cat $(ECO1)/shifted.log; exit 1; }
	@echo "shifted cells: failed as expected"
	rm -f $(ECO1)/shifted.def
	python3 scripts/check_eco_moves.py --add-gate --out $(ECO1)/gated.def $(ECO_BASE)/final/tnr.def $<
	@if $(CHECK_ECO_MOVES) $(ECO1)/gated.def > $(ECO1)/gated.log 2>&1; then \
	  cat $(ECO1)/gated.log; echo "check_eco_moves passed a layout with a clock gate added"; exit 1; \
	fi
	@grep '^FAIL clock tree' $(ECO1)/gated.log || { cat $(ECO1)/gated.log; exit 1; }
	@echo "added clock gate: failed as expected"
	rm -f $(ECO1)/gated.def

# CI runs both ECOs on the database of its own flow, to their final DEFs without the GDS,
# with the moves check and its fault cases, and the proofs of both ECO netlists
flow-ci: eco1-moves rev-moves eco-moves-fault equivalence-eco1 equivalence-rev
