# ECO 2 on the database of ECO 1: the blend limit, a ring register with its snapshot
# copies and its compare in the blend path, copied in from the revised synthesized
# netlist by the edit list that the patch generator writes
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(TNR_SCRIPTS)/reports.tcl
source $::env(TNR_SCRIPTS)/eco_edits.tcl
set start_masters [eco_masters]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(TNR_SCRIPTS)/grt_setup.tcl

# the edits, with the global router following each change
global_route -start_incremental
source $::env(TNR_ECO_PATCH)

# new cells only are placed, clocked beside their siblings and stitched into the scan
# chains; the rest stay where they are
eco_place
eco_join
eco_drop_empty_nets
eco_report_chains
# ECO 2's cells stay at the middles of their neighbours along the blend path, because the
# global placer moved them away from the lane's registers (runs/eco_timing.rst)
set new_cells [dict create {*}[concat {*}[lmap inst $::eco_new {list $inst 1}]]]
eco_legalize $new_cells 1

# the touched nets are routed again
eco_unroute
global_route -end_incremental
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_drc.rpt]
eco_detailed_route $route_args $::env(REPORTS_DIR)/eco_drc.rpt
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  eco_detailed_route $route_args $::env(REPORTS_DIR)/eco_drc.rpt
}

tnr_extract eco_route
tnr_report eco_route

# the copied weight look-up of weak cells misses setup by about half the period on a few
# ends, which the repair would leave alone: the new cells on those paths first take the
# fastest threshold of their footprint (runs/eco_timing.rst)
eco_fast_new_cells

# incremental repair while the new logic misses setup, hold or a limit, up to eight
# rounds and while a round gains 2 ps; the cells that it adds or resizes are the only ones
# placed again
for {set round 1} {$round <= 8 && [eco_misses]} {incr round} {
  set before [worst_slack -max]
  set masters [eco_masters]
  global_route -start_incremental
  if {[info exists ::env(TNR_ECO_REPAIR_SETTINGS)]} {
    source $::env(TNR_ECO_REPAIR_SETTINGS)
  } else {
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  eco_legalize [eco_changed $masters]
  eco_unroute
  global_route -end_incremental
  eco_detailed_route $route_args $::env(REPORTS_DIR)/eco_drc.rpt
  tnr_extract eco_repair
  tnr_report eco_repair_$round
  if {[worst_slack -max] < $before + 2} {
    break
  }
}

# where setup keeps less than the aim (TNR_ECO_SETUP_AIM, in ps), the router's repair on
# the routed design, with every cell that the ECO neither added nor resized locked
if {[info exists ::env(TNR_ECO_ROUTED_REPAIR)] && [worst_slack -max] < $::env(TNR_ECO_SETUP_AIM)} {
  eco_lock [eco_changed $start_masters]
  source $::env(TNR_ECO_ROUTED_REPAIR)
  eco_unlock
  tnr_extract eco_routed
  tnr_report eco_routed
}

# nets with wiring faults that the incremental routes left (rings of wire) are routed
# again, by the router's own wiring check
if {[info exists ::env(TNR_ECO_WIRING)]} {
  source $::env(TNR_ECO_WIRING)
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
