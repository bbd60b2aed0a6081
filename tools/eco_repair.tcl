# repair of an ECO's logic on the routed design, in laypnr's own settings: those of the
# flow's repair, no cell moves and no new placement, so that only the cells it adds or
# resizes are placed again, and hold padding only at the ends that miss the margin
# (without -hold_missed_only it padded 958 ends of the base that met it)
source [file dirname [info script]]/repair.tcl

# the new logic's ends are few and may lie far behind the rest, which the flow's
# setting would set apart
set_opt_config -close_reachable 0
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
