# stage reports on the design in memory: timing at both corners, clocks, limits and area
proc tnr_report {stage} {
  set out $::env(TNR_REPORTS)/$stage
  file mkdir $out

  set summary [open $out/timing_summary.txt w]
  foreach scene {slow fast} {
    puts $summary [format "%s setup_wns_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "%s setup_tns_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $summary [format "%s hold_wns_ps %.1f" $scene [worst_slack -min -scene $scene]]
    puts $summary [format "%s hold_tns_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
  }
  close $summary

  report_checks -path_delay max -group_path_count 10 -format end > $out/setup_ends.txt
  report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.txt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_path.txt
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/hold_path.txt
  file delete $out/clock_skew.txt
  foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene >> $out/clock_skew.txt
    report_clock_skew -hold -scenes $scene >> $out/clock_skew.txt
  }
  report_clock_latency > $out/clock_latency.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
  report_design_area > $out/area.txt
  report_cell_usage > $out/cells.txt
}

# one SPEF, read for each corner: read once, the fast corner's hold was left off
proc tnr_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
