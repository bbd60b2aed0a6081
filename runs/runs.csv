run,date,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,cells,record
standin_flow,2026-12-23,stand-in top with stub units,place,-237.2,-11103.9,15.1,not run,not run,9978,66040,standin_flow.rst
rtl_first_synthesis,2026-12-23,rtl of 22:35,synth,,,,,,47860,319867,rtl_first_synthesis.rst
rtl_place_no_repair,2026-12-23,rtl of 22:37,place,-326.0,-201325.1,15.1,not run,not run,55404,349287,rtl_placement.rst
rtl_place_repair,2026-12-23,rtl of 22:45,place,-17.9,-352.1,16.6,not run,not run,not kept,not kept,rtl_placement.rst
rtl_place_repair_barred,2026-12-23,rtl of 22:53,place,7.6,0.0,19.3,not run,not run,52571,346269,rtl_placement.rst
rtl_place_repair_final,2026-12-23,rtl of 22:53,place,-4.1,-17.7,15.2,not run,not run,55346,346972,rtl_placement.rst
rtl_flow_ci,2026-12-23,rtl of 23:25,place,-73.6,-5080.9,14.0,not run,not run,54130,339003,rtl_placement.rst
lanes2_synthesis,2026-12-23,rtl of 23:55,synth,,,,,,27172,185551,lanes2_clock_gating.rst
lanes2_gated_synthesis,2026-12-23,rtl of 23:55,synth,,,,,,23493,140239,lanes2_clock_gating.rst
gated_place_first,2026-12-23,rtl of 23:39,place,-69.3,-26365.5,12.7,not run,not run,27755,155642,lanes2_clock_gating.rst
lanes2_place,2026-12-23,rtl of 23:55,place,-51.3,-7501.2,14.2,not run,not run,31580,202842,lanes2_clock_gating.rst
lanes2_gated_place,2026-12-23,rtl of 23:55,place,-47.8,-10117.7,14.8,not run,not run,27708,155229,lanes2_clock_gating.rst
repair_reach_place,2026-12-23,rtl of 23:55,place,-29.5,-1436.4,15.6,not run,not run,27821,155920,setup_repair_reach.rst
reach_flow_ci,2026-12-24,rtl of 23:55,place,-29.5,-1436.4,15.6,not run,not run,27821,155920,setup_repair_reach.rst
reach_flow_ci_8_cores,2026-12-24,commit 9e9fc00,place,-29.5,-1436.4,15.6,not run,not run,27821,155920,setup_repair_reach.rst
reach_pictures,2026-12-24,rtl of 00:27,place,-29.5,-1436.4,15.6,not run,not run,27821,155920,setup_repair_reach.rst
ci_e204253,2026-12-24,commit e204253,place,-43.5,-3205.1,14.8,not run,not run,not kept,155731,late_rtl_placement.rst
frame_compare_registered,2026-12-24,commit ccbeaab,place,-56.5,-13371.2,13.4,not run,not run,not kept,not kept,late_rtl_placement.rst
map_inputs_registered,2026-12-24,commit a8b647b,place,-49.0,-10299.2,not kept,not run,not run,28502,159709,late_rtl_placement.rst
lanes1_map_split,2026-12-24,rtl before ac14873,place,-40.9,-1464.0,0.9,not run,not run,24594,142144,lanes1_placement.rst
lanes1_effort_high,2026-12-24,rtl before ac14873,place,-10.0,-105.4,0.1,not run,not run,24395,140073,lanes1_placement.rst
lanes1_ac14873,2026-12-24,commit ac14873,place,-27.7,-1110.7,-0.0,not run,not run,22279,126743,lanes1_placement.rst
