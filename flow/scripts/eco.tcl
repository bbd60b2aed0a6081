# repair on extracted wires of the routed design, written as a stage of its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(TNR_SCRIPTS)/reports.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TNR_SCRIPTS)/grt_setup.tcl

# routed timing before the repair
tnr_extract 5_2_route
tnr_report route

# useful skew on the routed wires for the ends that still miss, with the hold of the
# scan paths into them, routed incrementally and extracted again
source $::env(TNR_SCRIPTS)/useful_skew.tcl
set ::env(TNR_SKEW_TARGET) $::env(TNR_SKEW_ECO_TARGET)
global_route -start_incremental
set delayed [tnr_useful_skew eco {estimate_parasitics -global_routing}]
tnr_scan_hold $delayed {estimate_parasitics -global_routing}
detailed_placement
global_route -end_incremental
if {[llength $delayed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_skew_drc.rpt
  tnr_extract 5_3_skew
}

# the router's own repair where the tool layer gives one, else one round of
# incremental repair and routing
if {[info exists ::env(TNR_ECO_SETTINGS)]} {
  source $::env(TNR_ECO_SETTINGS)
} else {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
}

# the database is written before the extraction for the reports
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
file mkdir $::env(TNR_REPORTS)/eco
write_def $::env(TNR_REPORTS)/eco/eco.def

tnr_extract 5_4_eco
tnr_report eco
