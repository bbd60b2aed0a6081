FLOW_BUILD ?= $(BUILD)/flow
TNR_NETLIST ?= $(FLOW_BUILD)/synth/tnr.v
TNR_OUTLINE ?= $(FLOW_BUILD)/outline.mk
ORFS_RESULTS ?= $(FLOW_BUILD)/orfs/results/asap7/tnr/base
PLACED_DEF ?= $(FLOW_BUILD)/place/placed.def

# each later stage saves its database, and the next starts from it
CTS_ODB = $(ORFS_RESULTS)/4_cts.odb
GRT_ODB = $(ORFS_RESULTS)/5_1_grt.odb
ROUTE_ODB = $(ORFS_RESULTS)/5_2_route.odb
ECO_ODB = $(ORFS_RESULTS)/5_4_eco.odb
FINAL_DEF ?= $(FLOW_BUILD)/final/tnr.def
FINAL_GDS ?= $(FLOW_BUILD)/final/tnr.gds

RTL_SOURCES ?= rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SCRIPTS = $(addprefix flow/scripts/,floorplan_setup.tcl scan_swap.tcl pins.tcl macros.tcl taps.tcl grid.tcl \
	scan_stitch.tcl placement.tcl port_buffers.tcl) flow/config.mk constraints/tnr_func.sdc

include tools/tools.mk

# the netlist and constraints are copied in, so the flow never runs its own synthesis
ORFS_KEEP = -o $(abspath $(ORFS_RESULTS))/1_2_yosys.v -o $(abspath $(ORFS_RESULTS))/1_2_yosys.sdc

stage_start = @mkdir -p $(FLOW_BUILD) && date +%s > $(FLOW_BUILD)/.start_$(1)
stage_end = @echo "$(1) $$(( $$(date +%s) - $$(cat $(FLOW_BUILD)/.start_$(1)) )) s" >> $(FLOW_BUILD)/times.txt

.PHONY: synth floorplan place cts grt route eco final views early pictures check-floorplan check-floorplan-fault \
	check-layout check-layout-fault flow-ci FORCE

synth: $(TNR_NETLIST)

# number of warp lanes for synthesis, kept in a file that changes only with the value
LANES ?= 1
TNR_LANES = $(FLOW_BUILD)/lanes.txt

$(TNR_LANES): FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

# with LAYOUT_READ_ONLY set, the netlist, the placed and the final DEF have no rule:
# the own checks of a configuration read them and never start the flow
ifndef LAYOUT_READ_ONLY
$(TNR_NETLIST): $(RTL_SOURCES) constraints/tnr_func.sdc tools/synth.tcl $(TNR_LANES)
	$(call stage_start,synth)
	$(call synthesize,$(@D),$(LANES),$(RTL_SOURCES))
	$(call stage_end,synth)
endif

# outline: sized from the synthesized area until the RTL freeze, fixed in flow/config.mk since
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

ifndef LAYOUT_READ_ONLY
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
endif

# the committed pictures: the routed layout, the congestion of a global route of the
# tree's placement, and the final placement with its cells coloured by unit
PICTURE_THREADS ?= 4
PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)

pictures: $(ROUTE_ODB) $(FINAL_DEF)
	@for picture in routed:route congestion:grt; do \
	  kind=$${picture%%:*}; stage=$${picture##*:}; \
	  QT_QPA_PLATFORM=offscreen TNR_PICTURE=$$kind TNR_PICTURE_DEF=$(abspath $(FLOW_BUILD))/$$stage/$$stage.def \
	  TNR_PICTURE_PNG=$(abspath $(FLOW_BUILD))/$$stage/$$kind.png \
	  openroad -exit -no_init -threads $(PICTURE_THREADS) flow/scripts/pictures.tcl > $(FLOW_BUILD)/$$stage/$$kind.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$$stage/$$kind.log; exit 1; }; \
	  cp $(FLOW_BUILD)/$$stage/$$kind.png doc/$$kind.png; \
	done
	python3 scripts/placement_picture.py $(FINAL_DEF) $(FLOW_BUILD)/final/placement.png \
	  --counts $(FLOW_BUILD)/final/placement.txt --run "$(PICTURE_RUN)" \
	  > $(FLOW_BUILD)/final/placement.log 2>&1 || { tail -20 $(FLOW_BUILD)/final/placement.log; exit 1; }
	cp $(FLOW_BUILD)/final/placement.png doc/placement.png
	cp $(FLOW_BUILD)/final/placement.txt doc/placement.txt

SIGNOFF_JOBS ?= 4

early: $(PLACED_DEF)
	signoff run signoff/tnr.toml -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(FLOW_BUILD)/signoff-early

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

# later stages run again only when the content of an input changes: each stage
# has a stamp with the checksums of its inputs, rewritten only when one differs
STAMPS = $(FLOW_BUILD)/stamps
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

run_stage = $(ORFS) $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || (tail -30 $(FLOW_BUILD)/$(2).log; exit 1)
run_script = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	> $(FLOW_BUILD)/$(1).log 2>&1 || (tail -30 $(FLOW_BUILD)/$(1).log; exit 1)

# clock tree, with setup and hold repair at both corners
cts: $(CTS_ODB)

$(STAMPS)/cts.sha: $(PLACED_DEF) FORCE
	$(call stamp,$(ORFS_RESULTS)/3_place.odb flow/config.mk flow/cts.mk flow/scripts/cts_setup.tcl flow/scripts/cts_repair.tcl flow/scripts/useful_skew.tcl flow/scripts/port_buffers.tcl \
	  flow/scripts/reports.tcl constraints/tnr_func.sdc tools/tools.mk $(LAYOUT_SETTINGS) $(LAYOUT_CTS_SETTINGS))

$(CTS_ODB): $(STAMPS)/cts.sha
	$(call stage_start,cts)
	$(call run_stage,do-cts,cts)
	$(call stage_end,cts)

# global route, then detailed route on M2 to M7 with antenna repair
grt: $(GRT_ODB)

$(STAMPS)/grt.sha: $(CTS_ODB) FORCE
	$(call stamp,$(CTS_ODB) flow/config.mk flow/route.mk flow/scripts/grt_setup.tcl flow/scripts/grt_report.tcl flow/scripts/reports.tcl)

$(GRT_ODB): $(STAMPS)/grt.sha
	$(call stage_start,grt)
	$(call run_stage,do-5_1_grt,grt)
	$(call stage_end,grt)

route: $(ROUTE_ODB)

$(STAMPS)/route.sha: $(GRT_ODB) FORCE
	$(call stamp,$(GRT_ODB) flow/config.mk flow/route.mk flow/scripts/route_report.tcl)

$(ROUTE_ODB): $(STAMPS)/route.sha
	$(call stage_start,route)
	$(call run_stage,do-5_2_route,route)
	$(call stage_end,route)

# repair of the last setup, hold and slew misses on extracted wires of the routed design
eco: $(ECO_ODB)

$(STAMPS)/eco.sha: $(ROUTE_ODB) FORCE
	$(call stamp,$(ROUTE_ODB) flow/config.mk flow/cts.mk flow/scripts/eco.tcl flow/scripts/useful_skew.tcl flow/scripts/reports.tcl $(LAYOUT_ECO_SETTINGS))

$(ECO_ODB): $(STAMPS)/eco.sha
	$(call stage_start,eco)
	$(call run_script,eco,5_4_eco)
	$(call stage_end,eco)

# fillers, the final DEF, timing on extracted wires at each corner, and the merged GDS
final: $(FINAL_GDS)

$(STAMPS)/final.sha: $(ECO_ODB) FORCE
	$(call stamp,$(ECO_ODB) flow/config.mk flow/route.mk flow/scripts/final.tcl flow/scripts/reports.tcl)

ifndef LAYOUT_READ_ONLY
$(FINAL_DEF): $(STAMPS)/final.sha
	$(call stage_start,final)
	$(call run_script,final,6_report)
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/6_final.def $@
	$(call stage_end,final)
endif

$(FINAL_GDS): $(FINAL_DEF)
	$(call stage_start,gds)
	$(ORFS) do-gds > $(FLOW_BUILD)/gds.log 2>&1 || (tail -30 $(FLOW_BUILD)/gds.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.gds $@
	$(call stage_end,gds)

# hand-off views of a final database, one session a corner: with both corners
# loaded, the fast view took the slow clock-to-output. VIEW_SOURCE names another
# database folder (6_final.odb, .spef and .gds), whose views go beside it.
ifdef VIEW_SOURCE
VIEWS ?= $(VIEW_SOURCE)/views
VIEW_INPUTS = $(addprefix $(VIEW_SOURCE)/,6_final.odb 6_final.spef 6_final.gds)
else
VIEW_SOURCE = $(ORFS_RESULTS)
VIEWS ?= $(FLOW_BUILD)/views
VIEW_INPUTS = $(FINAL_GDS)
endif
VIEW_THREADS ?= 4

# sessions as flow corner, view corner and mode
VIEW_SESSIONS = slow:ss:func typical:tt:func fast:ff:func slow:ss:shift
VIEW_FILES = tnr.lef tnr.v tnr.spef tnr.gds tnr_ss.lib tnr_tt.lib tnr_ff.lib tnr_func.sdc tnr_shift.sdc

views: $(VIEWS)/manifest.txt

# the flow itself reads no typical Liberty, so the views name its files
$(VIEWS)/manifest.txt: $(VIEW_INPUTS) flow/scripts/views.tcl constraints/tnr_func.sdc constraints/tnr_shift.sdc
	rm -rf $(VIEWS)/work $(addprefix $(VIEWS)/,$(VIEW_FILES) manifest.txt)
	mkdir -p $(VIEWS)/work
	for mode in func shift; do grep -v set_driving_cell constraints/tnr_$$mode.sdc > $(VIEWS)/work/views_$$mode.sdc; done
	for session in $(VIEW_SESSIONS); do \
	  IFS=: read corner name mode <<< "$$session"; \
	  start=$$(date +%s); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$name \
	    NUM_CORES=$(VIEW_THREADS) CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    TNR_VIEW_SOURCE=$(abspath $(VIEW_SOURCE)) TNR_VIEWS=$(abspath $(VIEWS)) TNR_VIEW_NAME=$$name TNR_VIEW_MODE=$$mode \
	    TNR_VIEW_SDC=$(abspath $(VIEWS))/work/views_$$mode.sdc > $(VIEWS)/work/$${mode}_$$name.log 2>&1 \
	    || { tail -20 $(VIEWS)/work/$${mode}_$$name.log; exit 1; }; \
	  echo "$$mode $$name $$(( $$(date +%s) - start )) s" >> $(VIEWS)/work/times.txt; \
	done
	cp $(VIEW_SOURCE)/6_final.spef $(VIEWS)/tnr.spef
	cp $(VIEW_SOURCE)/6_final.gds $(VIEWS)/tnr.gds
	cd $(VIEWS) && sha256sum $(VIEW_FILES) > manifest.txt.new && mv manifest.txt.new manifest.txt

# the routed layout: constraints, macros, supplies, wires, router DRC and slack against the pending list
CHECK_LAYOUT = python3 scripts/check_layout.py --reports $(FLOW_BUILD)/final

check-layout: $(FINAL_DEF)
	$(CHECK_LAYOUT) --log $(FLOW_BUILD)/final.log

# each broken copy must fail the check at the expected item
check-layout-fault: $(FINAL_DEF)
	@set -e; for pair in slack:slack drc:drc unrouted:routed unconstrained:unconstrained unmatched:unmatched; do \
	  fault=$${pair%%:*}; item=$${pair##*:}; broken=$(FLOW_BUILD)/broken_layout_$$fault; \
	  $(CHECK_LAYOUT) --log $(FLOW_BUILD)/final.log --break $$fault $$broken; \
	  if python3 scripts/check_layout.py --reports $$broken --log $$broken/final.log --pending $$broken/pending \
	    > $$broken.log 2>&1; then \
	    echo "check-layout passed a copy with $$fault"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item" $$broken.log || { echo "no $$item failure reported"; cat $$broken.log; exit 1; }; \
	  echo "broken $$fault: failed as expected"; \
	done

flow-ci: synth floorplan place early check-floorplan check-floorplan-fault final check-layout check-layout-fault
