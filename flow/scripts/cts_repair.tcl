set block [ord::get_db_block]

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# nets of a clock below one net, through buffers and inverters but not gates;
# only nets of the same polarity as the root can clock an SRAM
proc tree_nets {root} {
  set found {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![string match *_clkbuf [$inst getName]]} {
        set out [output_pin $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet] [expr {[string match *INV* $master] ? 1 - $parity : $parity}]
        }
      } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
        incr registers
      }
    }
    if {$parity == 0 && $driver ne ""} {
      lappend found [list $net $driver $registers]
    }
  }
  return $found
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] ok px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# worst hold and setup at the SRAM's inputs, and setup of its read paths
proc sram_slacks {inst} {
  set hold 1e9
  set setup 1e9
  set read 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [get_pins [pin_name $iterm]]
    if {[$iterm isInputSignal]} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    } elseif {[$iterm isOutputSignal]} {
      set read [expr {min($read, [get_property $pin slack_max])}]
    }
  }
  return [list $hold $setup $read]
}

# each SRAM gets a clock buffer of its own beside its clock pin
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(TNR_SRAM_CLOCK_BUFFER)]
set taps {}
foreach {name net_name} $::tnr_sram_clocks {
  set inst [$block findInst $name]
  set clk [$inst findITerm clk]
  lassign [$clk getAvgXY] ok x y
  set box [$inst getBBox]
  set outside [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 3 * $dbu : [$box xMax] + 2 * $dbu}]

  set buffer [odb::dbInst_create $block $buffer_master "${name}_clkbuf"]
  $buffer setLocation $outside $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clk connect $net

  # the nearest nets of its own clock, at any level of the tree
  set ranked {}
  foreach item [tree_nets [$block findNet $net_name]] {
    lappend ranked [list [distance [lindex $item 1] $outside $y] [lindex $item 0]]
  }
  if {![llength $ranked]} {
    utl::error FLW 951 "$name finds no net of $net_name to hang on"
  }
  set candidates [lmap item [lrange [lsort -real -index 0 $ranked] 0 5] {lindex $item 1}]
  [$buffer findITerm A] connect [lindex $candidates 0]
  dict set taps $name [list $buffer $candidates]
}
detailed_placement

# constraints again, now that the clocks are built
set ::clock_tree_built 1
source $::env(TNR_FUNC_SDC)
set_propagated_clock [all_clocks]

# each buffer then takes the candidate that leaves the best of fast-corner hold
# at the SRAM's inputs and half the slow-corner setup at its inputs and outputs;
# an earlier SRAM clock helps hold and the read paths, a later one the writes
dict for {name item} $taps {
  lassign $item buffer candidates
  set inst [$block findInst $name]
  set input [$buffer findITerm A]
  set choice ""
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    lassign [sram_slacks $inst] hold setup read
    set score [expr {min($hold, $setup / 2.0, $read / 2.0)}]
    if {$choice eq "" || $score > [lindex $choice 1]} {
      set choice [list $net $score $hold $setup $read]
    }
  }
  lassign $choice net score hold setup read
  $input disconnect
  $input connect $net
  utl::info FLW 952 [format "%s on %s: hold %.1f ps, setup %.1f ps at its inputs, %.1f ps at its outputs" \
    $name [$net getName] $hold $setup $read]
}
utl::info FLW 953 "[dict size $taps] SRAM clock buffers on the register tree"

# settings of the router's own for this repair, where the tool layer gives them,
# and the placement's settings again for the repairs of later stages
if {[info exists ::env(TNR_CTS_SETTINGS)]} {
  source $::env(TNR_CTS_SETTINGS)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
if {[info exists ::env(TNR_REPAIR_SETTINGS)]} {
  source $::env(TNR_REPAIR_SETTINGS)
}
check_placement -verbose

source $::env(TNR_SCRIPTS)/reports.tcl
tnr_report cts
write_def $::env(TNR_REPORTS)/cts/cts.def
