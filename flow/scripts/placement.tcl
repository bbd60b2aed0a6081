# setup repair on the placed wires at the real clock, then legal placement again;
# this step does not bar the platform's cells by itself
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# settings of the router's own, where the tool layer gives them
if {[info exists ::env(TNR_REPAIR_SETTINGS)]} {
  source $::env(TNR_REPAIR_SETTINGS)
}

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
source $::env(TNR_SCRIPTS)/port_buffers.tcl
tnr_port_buffers
detailed_placement
optimize_mirroring
utl::info FLW 931 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
