# hand-off views of a final database in one mode at one corner: Liberty in the
# functional mode, the mode's constraints at the slow corner, and with the slow
# functional session also the abstract LEF and the netlist
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(TNR_VIEW_SOURCE)
set out $::env(TNR_VIEWS)
set name $::env(TNR_VIEW_NAME)
set mode $::env(TNR_VIEW_MODE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_spef $source/6_final.spef

# constraints without the input drivers, which would count into every arc
set ::clock_tree_built 1
source $::env(TNR_VIEW_SDC)
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
  write_timing_model -library_name tnr_$name $out/tnr_$name.lib
}

if {$name eq "ss"} {
  write_sdc -no_timestamp $out/tnr_$mode.sdc
}

if {$mode eq "func" && $name eq "ss"} {
  write_abstract_lef $out/tnr.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/tnr.v
}
