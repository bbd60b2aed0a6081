# useful skew: a register that misses setup at the end of a long one-cycle path (the
# products of the multipliers, the position map's first stage) and has time to spare on
# every path that it starts gets a later clock, from a buffer of its own on its leaf net.
# Each round gives the registers of a leaf net that still miss one more buffer (15 to 20 ps
# at the slow corner). A register on a port path may move only so far that it stays
# within TNR_SKEW_PORT_LATE ps of the mean of its clock, since sign-off holds port
# registers within 30 ps of it and the port budgets count from it.

proc tnr_skew_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tnr_worst_setup_from {cell} {
  set paths [find_timing_paths -path_delay max -from $cell]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# registers that an input (but scan_en, held by case analysis) or an output reaches
proc tnr_skew_port_registers {} {
  set found {}
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend ports $port
    }
  }
  foreach cell [get_fanout -from $ports -endpoints_only -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  return $found
}

# delays registers round by round and returns their names; update is the command that
# estimates the parasitics of the changed nets
proc tnr_useful_skew {stage update} {
  set block [ord::get_db_block]
  set port_registers [tnr_skew_port_registers]
  set delayed {}
  set buffers 0
  for {set round 1} {$round <= $::env(TNR_SKEW_ROUNDS)} {incr round} {
    eval $update
    set mean [tnr_mean [dict values [tnr_register_arrivals clk]]]
    set leaves {}
    set seen {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max $::env(TNR_SKEW_TARGET)] {
      set cell [get_cells -of_objects [get_property $path endpoint]]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set pin [tnr_skew_pin_name $clock_pin]
      if {[dict exists $port_registers $name]
          && [get_property [get_pins $pin] arrival_max_rise] + $::env(TNR_SKEW_STEP) > $mean + $::env(TNR_SKEW_PORT_LATE)} {
        continue
      }
      # the clock must be able to move by a whole buffer and leave the paths behind it their margin
      if {[tnr_worst_setup_from $cell] < $::env(TNR_SKEW_STEP) + $::env(TNR_SKEW_KEEP)} {
        continue
      }
      dict lappend leaves [[$clock_pin getNet] getName] $pin
    }
    if {![dict size $leaves]} {
      break
    }
    set count 0
    dict for {net pins} $leaves {
      set index [incr ::tnr_skew_buffers]
      insert_buffer -buffer_cell $::env(TNR_SKEW_BUFFER) -load_pins [get_pins $pins] \
        -buffer_name tnr_skew_$index -net_name tnr_skew_net_$index
      foreach pin $pins {
        dict set delayed [file dirname $pin] 1
      }
      incr buffers
      incr count [llength $pins]
    }
    utl::info FLW 957 "useful skew at $stage, round $round: $count registers on [dict size $leaves] leaf nets get a later clock"
  }
  utl::info FLW 958 "useful skew at $stage: [dict size $delayed] registers clocked later through $buffers buffers"
  return [dict keys $delayed]
}

# the scan path into a delayed register comes from a neighbour on the tree's clock, so
# its hold is repaired in the shift mode, where sign-off times it
proc tnr_scan_hold {delayed update} {
  if {![llength $delayed]} {
    return
  }
  set_case_analysis 1 [get_ports scan_en]
  eval $update
  repair_timing -hold -hold_margin $::env(TNR_SKEW_SCAN_HOLD)
  set_case_analysis 0 [get_ports scan_en]
  eval $update
}
