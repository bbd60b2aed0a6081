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
  tnr_clock_report $stage
}

# one SPEF, read for each corner: read once, the fast corner's hold was left off
proc tnr_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# clock arrival (late, slow corner) at each register of a clock, macros left out
proc tnr_register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc tnr_mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# clock pins of the registers that a set of instances starts or ends paths with
proc tnr_register_pins {cells arrivals} {
  set pins {}
  foreach cell $cells {
    set pin [get_full_name $cell]/CLK
    if {[dict exists $arrivals $pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# registers at the ports: those that inputs reach, and those that drive outputs
proc tnr_port_registers {arrivals} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![dict exists $sources [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  return [tnr_register_pins $cells $arrivals]
}

# registers that an SRAM's inputs come from and its outputs go to
proc tnr_sram_registers {inst arrivals} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set terminal [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $terminal eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [get_pins $name/$terminal]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [get_pins $name/$terminal]
    }
  }
  return [lsort -unique [concat \
    [tnr_register_pins [get_fanin -to $inputs -startpoints_only -only_cells] $arrivals] \
    [tnr_register_pins [get_fanout -from $outputs -endpoints_only -only_cells] $arrivals]]]
}

# worst hold and setup at an SRAM's inputs, and setup behind its outputs
proc tnr_sram_slacks {inst} {
  set hold 1e9
  set write 1e9
  set read 1e9
  foreach iterm [$inst getITerms] {
    set terminal [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $terminal eq "clk"} {
      continue
    }
    set pin [get_pins [$inst getName]/$terminal]
    if {[$iterm isInputSignal]} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
      set write [expr {min($write, [get_property $pin slack_max])}]
    } elseif {[$iterm isOutputSignal]} {
      set read [expr {min($read, [get_property $pin slack_max])}]
    }
  }
  return [list $hold $write $read]
}

# each SRAM's clock against the registers that it talks to, with its slacks
proc tnr_sram_figures {arrivals} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set talk [lmap pin [tnr_sram_registers $inst $arrivals] {dict get $arrivals $pin}]
    dict set rows [$inst getName] [list [get_property [get_pins [$inst getName]/clk] arrival_max_rise] \
      [tnr_mean $talk] [llength $talk] {*}[tnr_sram_slacks $inst]]
  }
  return $rows
}

# clock figures of a stage: register and SRAM arrivals, port registers against the mean
proc tnr_clock_report {stage} {
  set out [open $::env(TNR_REPORTS)/$stage/clock_arrivals.txt w]
  set arrivals [tnr_register_arrivals clk]
  set values [dict values $arrivals]
  set mean [tnr_mean $values]
  puts $out [format "clk registers %d, arrival %.1f to %.1f ps, mean %.1f ps (slow, late)" \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

  set deviations {}
  foreach pin [tnr_port_registers $arrivals] {
    lappend deviations [list [expr {[dict get $arrivals $pin] - $mean}] $pin]
  }
  set deviations [lsort -real -index 0 $deviations]
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set over [llength [lmap item $deviations {expr {abs([lindex $item 0]) > $limit ? 1 : [continue]}}]]
  puts $out [format "port registers %d, %+.1f to %+.1f ps from the mean, %d over %.1f ps" [llength $deviations] \
    [lindex $deviations 0 0] [lindex $deviations end 0] $over $limit]
  foreach item [concat [lrange $deviations 0 4] [lrange $deviations end-9 end]] {
    puts $out [format "  %+6.1f %s" {*}$item]
  }

  puts $out "\nSRAM                                      clock  registers (count)  hold in  setup in  setup out"
  dict for {name row} [tnr_sram_figures $arrivals] {
    lassign $row clock talk count hold write read
    puts $out [format "%-40s %7.1f %7.1f (%4d) %9.1f %9.1f %9.1f" $name $clock $talk $count $hold $write $read]
  }
  close $out
}
