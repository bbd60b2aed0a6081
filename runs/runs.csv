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
lanes1_place,2026-12-24,rtl of 03:16 (netlist sha256 bb9e20bf),place,-17.9,-785.8,14.7,not run,not run,23986,139925,clock_tree.rst
corners_place,2026-12-24,rtl of 03:25 (netlist sha256 3dbe9501),place,-40.9,-1464.0,0.9,not run,not run,24594,142144,clock_tree.rst
corners_cts_reach,2026-12-24,rtl of 03:25 (netlist sha256 3dbe9501),cts,-52.0,-1794.9,2.5,not run,not run,25662,152975,clock_tree.rst
corners_cts_fast,2026-12-24,rtl of 03:25 (netlist sha256 3dbe9501),cts,-60.7,-5179.6,2.6,not run,not run,not kept,not kept,clock_tree.rst
corners_grt_stock,2026-12-24,rtl of 03:25 (netlist sha256 3dbe9501),grt,-44.9,-1960.6,3.2,41,not run,25990,157179,routing.rst
corners_grt_upper,2026-12-24,rtl of 03:25 (netlist sha256 3dbe9501),grt,-53.8,-21952.4,3.1,3,not run,not kept,not kept,routing.rst
corners_final,2026-12-24,rtl of 03:25 (netlist sha256 3dbe9501),final,-44.4,-1384.2,4.8,41,0,26215,160138,routing.rst
ac14873_place,2026-12-24,commit ac14873,place,-2.3,-2.3,0.3,not run,not run,22424,128550,clock_tree.rst
ac14873_cts_rvt,2026-12-24,commit ac14873,cts,-24.9,-2370.7,3.1,not run,not run,23938,143540,clock_tree.rst
ac14873_final_rvt,2026-12-24,commit ac14873,final,-26.4,-223.2,9.0,0,0,24752,152946,routing.rst
ac14873_cts_lvt,2026-12-24,commit ac14873,cts,-13.9,-470.5,1.4,not run,not run,23777,140367,clock_tree.rst
ac14873_grt_lvt,2026-12-24,commit ac14873,grt,-11.8,-58.3,7.7,0,not run,24084,144488,routing.rst
ac14873_final_lvt,2026-12-24,commit ac14873,final,-9.5,-44.3,9.0,0,0,24292,147219,routing.rst
flow_ci_empty,2026-12-24,rtl of 04:07 (netlist sha256 50bf3001),final,-26.2,-665.5,3.4,0,0,24106,145805,routing.rst
58841d6_place,2026-12-24,commit 58841d6,place,-15.6,-516.1,0.1,not run,not run,22521,130245,routing.rst
58841d6_cts,2026-12-24,commit 58841d6,cts,-70.6,-34254.4,1.0,not run,not run,23656,140922,routing.rst
58841d6_grt,2026-12-24,commit 58841d6,grt,-84.8,-6089.4,1.8,0,not run,24187,144881,routing.rst
58841d6_final,2026-12-24,commit 58841d6,final,-42.7,-2845.7,9.0,0,0,24450,148267,routing.rst
sram_tree_t1_final,2026-12-24,commit 19a0e41,final,-25.5,-826.6,9.1,0,0,24411,148655,sram_clocks.rst
sram_tree_t2_final,2026-12-24,commit 19a0e41,final,-24.3,-552.7,8.4,2,0,24249,146418,sram_clocks.rst
sram_tree_t5_final,2026-12-24,commit 19a0e41,final,-33.3,-1388.9,8.8,0,0,24397,148018,sram_clocks.rst
sram_tree_t6_cts,2026-12-24,commit 19a0e41,cts,-58.0,-19751.9,0.8,not run,not run,23596,140179,sram_clocks.rst
sram_tree_t6_grt,2026-12-24,commit 19a0e41,grt,-41.4,-2961.7,6.4,1,not run,24140,143840,sram_clocks.rst
sram_tree_t6_route,2026-12-24,commit 19a0e41,route,-36.9,-1746.0,6.1,1,not run,24140,143840,sram_clocks.rst
sram_tree_t6_final,2026-12-24,commit 19a0e41,final,-25.5,-1343.5,6.2,1,0,24331,146336,sram_clocks.rst
signoff_full_58841d6,2026-12-24,commit 58841d6,signoff,-40.7,-2433.0,8.4,0,0,24210,140021,signoff_full.rst
release_df54940,2026-12-24,commit df54940,signoff,-19.6,-803.8,8.7,0,0,24091,138090,signoff_release.rst
speed_sp_final,2026-12-24,rtl of 58841d6 speed synthesis,final,-18.8,-436.1,9.2,not run,0,,,useful_skew.rst
skew_sk_final,2026-12-24,rtl of 58841d6 speed synthesis,final,0.4,0.0,5.3,not run,0,,,useful_skew.rst
skew_v2_final,2026-12-24,rtl of 58841d6 speed synthesis,final,-33.9,-472.6,9.0,not run,0,,,useful_skew.rst
skew_v4_final,2026-12-24,rtl of 58841d6 speed synthesis,final,-37.1,-198.5,6.1,not run,0,,,useful_skew.rst
skew_v5_final,2026-12-24,commit 97c00ff,final,-20.8,-141.6,5.5,not run,0,24020,136760,useful_skew.rst
rtl_r1_final,2026-12-24,commit e611b9c,final,1.6,0.0,9.1,0,0,23988,136415,rtl_after_freeze.rst
grid_r2_final,2026-12-24,commit e02db2e,final,4.0,0.0,9.6,0,0,24015,137254,signoff_after_freeze.rst
signoff_whole_r2,2026-12-25,commit 8a2f916 (flow of e02db2e),signoff,11.4,0.0,9.1,0,0,24015,137254,signoff_whole_r2.rst
rtl_array_names,2026-12-25,commit 78f13cd (array bits named as Yosys with slang),final; whole signoff stopped after rtl,7.0,0.0,6.6,0,0,23966,135751,rtl_array_names.rst
signoff_whole_r3,2026-12-25,commit b5a0e02 (five arrays packed; array bits named as Yosys with slang),signoff,12.2,0.0,9.1,0,0,24055,139442,signoff_whole_r3.rst
signoff_whole_r4,2026-12-25,commit ca22772 (idle power script with the register record),signoff,12.2,0.0,9.1,0,0,24055,139442,signoff_whole_r4.rst
identity_mesh_formats,2026-12-25,commit e1afe19 (24- and 28-bit cell reciprocals; positions rounded),final,7.3,0.0,9.5,0,0,,110271,identity_mesh_formats.rst
signoff_whole_r5,2026-12-25,commit 5c2dfe7 (netlist of e1afe19; rtl check failed on a short write and passed alone),signoff,10.2,0.0,9.4,0,0,24163,139450,signoff_whole_r5.rst
eco_first_runs,2026-12-25,commit 72dc139 base with ECO 1 and 2 (generator of aca0128),ECO final,-244.9,-2434.8,5.4,0,0,,,eco_first_runs.rst
frame_extent_base,2026-12-26,rtl of 6fb4be6,final,9.4,0.0,8.6,0,0,24539,141301,frame_extent_slots.rst
frame_extent_eco1,2026-12-26,ECO 1 on the base of 6fb4be6,ECO final,10.1,0.0,8.5,0,0,not kept,not kept,eco_timing.rst
frame_extent_rev,2026-12-26,ECO 1 and 2 on the base of 6fb4be6,ECO final,10.0,0.0,8.5,0,0,not kept,not kept,eco_timing.rst
like_eco1,2026-12-26,ECO 1 on the base of 6fb4be6 synthesized like the base (commit 0bef723),ECO final,10.1,0.0,8.6,0,0,24549,141324,eco_timing.rst
like_rev,2026-12-26,ECO 1 and 2 on the base of 6fb4be6 each synthesized like the one before (commit 0bef723),ECO final,10.1,0.0,6.7,0,0,24572,141459,eco_timing.rst
signoff_rev_whole,2026-12-27,commit cbc0b54 (revision: both ECOs on the base of 6fb4be6; stopped after 24 passing checks),signoff,14.6,0.0,5.3,0,not reached,24572,141459,signoff_rev_whole.rst
signoff_rev_pass,2026-12-27,commit 455d3bf (revision: both ECOs on the base of 6fb4be6; whole run on a clean clone: SIGNOFF PASS),signoff,14.6,0.0,5.3,0,0,24572,141459,signoff_rev_whole.rst
