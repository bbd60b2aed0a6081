# hand-off views of the final layout at one corner: Liberty and SPEF, and at the
# first corner also the abstract LEF, netlist and constraints
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(TNR_VIEW_CORNER)
set out $::env(TNR_VIEWS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# constraints without the input drivers, which would count into every arc
set ::clock_tree_built 1
source $out/tnr_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -library_name tnr_$view_corner $out/tnr_$view_corner.lib
file copy -force $::env(RESULTS_DIR)/6_final.spef $out/tnr_$view_corner.spef

if {$view_corner eq "slow"} {
  write_abstract_lef $out/tnr.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/tnr.v
  write_sdc -no_timestamp $out/tnr.sdc
}
