FLOW_BUILD ?= $(BUILD)/flow
TNR_NETLIST = $(FLOW_BUILD)/synth/tnr.v
TNR_OUTLINE = $(FLOW_BUILD)/outline.mk
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/tnr/base
PLACED_DEF = $(FLOW_BUILD)/place/placed.def
RTL_SOURCES ?= rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SCRIPTS = $(filter-out %/outline.tcl %/report_place.tcl %/pictures.tcl,$(wildcard flow/scripts/*.tcl)) \
	flow/config.mk constraints/tnr_func.sdc

include tools/tools.mk

# the netlist and constraints are copied in, so the flow never runs its own synthesis
ORFS_KEEP = -o $(abspath $(ORFS_RESULTS))/1_2_yosys.v -o $(abspath $(ORFS_RESULTS))/1_2_yosys.sdc

stage_start = @mkdir -p $(FLOW_BUILD) && date +%s > $(FLOW_BUILD)/.start_$(1)
stage_end = @echo "$(1) $$(( $$(date +%s) - $$(cat $(FLOW_BUILD)/.start_$(1)) )) s" >> $(FLOW_BUILD)/times.txt

.PHONY: synth floorplan place early pictures check-floorplan check-floorplan-fault flow-ci FORCE

synth: $(TNR_NETLIST)

# number of warp lanes for synthesis, kept in a file that changes only with the value
LANES ?= 2
TNR_LANES = $(FLOW_BUILD)/lanes.txt

$(TNR_LANES): FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(TNR_NETLIST): $(RTL_SOURCES) constraints/tnr_func.sdc tools/synth.tcl $(TNR_LANES)
	$(call stage_start,synth)
	$(call synthesize,$(@D),$(LANES),$(RTL_SOURCES))
	$(call stage_end,synth)

# outline from the synthesized area, provisional until the RTL is frozen
$(TNR_OUTLINE): $(TNR_NETLIST) flow/scripts/outline.tcl flow/config.mk
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/outline.tcl RUN_LOG_NAME_STEM=0_outline \
	  TNR_OUTLINE_REPORT=$(abspath $(FLOW_BUILD)/outline.txt) > $(FLOW_BUILD)/outline.log 2>&1 || (tail -20 $(FLOW_BUILD)/outline.log; exit 1)

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

$(ORFS_RESULTS)/2_floorplan.odb: $(TNR_OUTLINE) $(FLOW_SCRIPTS)
	$(call stage_start,floorplan)
	mkdir -p $(ORFS_RESULTS)
	$(ORFS) clean_synth clean_floorplan clean_place > /dev/null
	cp $(TNR_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/tnr_func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(ORFS_KEEP) floorplan > $(FLOW_BUILD)/floorplan.log 2>&1 || (tail -30 $(FLOW_BUILD)/floorplan.log; exit 1)
	$(call stage_end,floorplan)

place: $(PLACED_DEF)

$(PLACED_DEF): $(ORFS_RESULTS)/2_floorplan.odb flow/scripts/report_place.tcl $(LAYOUT_SETTINGS)
	$(call stage_start,place)
	mkdir -p $(@D)
	$(ORFS) clean_place > /dev/null
	$(ORFS) $(ORFS_KEEP) place > $(FLOW_BUILD)/place.log 2>&1 || (tail -30 $(FLOW_BUILD)/place.log; exit 1)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_7_report \
	  TNR_PLACE_DIR=$(abspath $(@D)) > $(@D)/report.log 2>&1 || (tail -30 $(@D)/report.log; exit 1)
	$(ORFS) 3_3_place_gp.odb.def > /dev/null
	cp $(ORFS_RESULTS)/3_3_place_gp.odb.def $(@D)/global_placed.def
	$(call stage_end,place)

# the committed pictures are drawn again from the last placement
pictures: $(PLACED_DEF)
	@for picture in layout congestion; do \
	  QT_QPA_PLATFORM=offscreen TNR_PLACE_DIR=$(abspath $(dir $(PLACED_DEF))) TNR_PICTURE=$$picture \
	  openroad -exit -no_init -threads 8 flow/scripts/pictures.tcl > $(FLOW_BUILD)/place/$$picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place/$$picture.log; exit 1; }; \
	  cp $(FLOW_BUILD)/place/$$picture.png doc/$$picture.png; \
	done

early: $(PLACED_DEF)
	signoff run signoff/tnr.toml -j 8 --early $(PLACED_DEF) --out $(BUILD)/signoff-early

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk --outline $(TNR_OUTLINE)

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) $(PLACED_DEF)

# each broken copy must fail the check with the expected message
check-floorplan-fault: $(PLACED_DEF)
	@set -e; for fault in pin_side orientation chain gate_enable; do \
	  python3 scripts/check_floorplan.py --break $$fault $(PLACED_DEF) $(FLOW_BUILD)/place/broken_$$fault.def; \
	  if $(CHECK_FLOORPLAN) $(FLOW_BUILD)/place/broken_$$fault.def > $(FLOW_BUILD)/place/broken_$$fault.log 2>&1; then \
	    echo "check-floorplan passed a DEF with a broken $$fault"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$fault" $(FLOW_BUILD)/place/broken_$$fault.log || { echo "no $$fault failure reported"; cat $(FLOW_BUILD)/place/broken_$$fault.log; exit 1; }; \
	  echo "broken $$fault: failed as expected"; \
	done

flow-ci: synth floorplan place early check-floorplan check-floorplan-fault
