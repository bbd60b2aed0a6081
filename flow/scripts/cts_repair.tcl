set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
source $::env(TNR_SCRIPTS)/reports.tcl

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc is_tree_buffer {inst} {
  return [expr {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && ![string match *_clkbuf [$inst getName]]}]
}

# nets of a clock below one net, through buffers and inverters but not gates;
# only nets of the same polarity as the root can clock an SRAM or a gate
proc tree_nets {root} {
  set found {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_tree_buffer $inst]} {
        set out [output_pin $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet] [expr {[string match *INV* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
        }
      }
    }
    if {$parity == 0 && [driver_of $net] ne ""} {
      lappend found $net
    }
  }
  return $found
}

# top of the branch that a net lies on: up through the tree's buffers to a gate or a port
proc branch_root {net} {
  while {[set driver [driver_of $net]] ne "" && [is_tree_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# clock pins of the registers below a net, through buffers but not gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_tree_buffer $inst]} {
        set out [output_pin $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend found [pin_name $iterm]
      }
    }
  }
  return $found
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] ok px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# nearest pin of a net to a point, with its distance in microns
proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set reach [expr {[distance $iterm $x $y] / double($::dbu)}]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $iterm $reach]
    }
  }
  return $best
}

# how far an arrival lies from a window, with a small pull towards the preferred point
proc miss {value low high prefer} {
  return [expr {($value < $low ? $low - $value : ($value > $high ? $value - $high : 0.0)) + 0.01 * abs($value - $prefer)}]
}

# moves a clock input onto the net of its tree that brings a probe pin into a window of
# arrival. Nets are ranked by the arrival at their nearest pin and the stub to it, and
# the first few are timed; the input stays where it was if none comes nearer.
proc retap {input probe low high prefer nets} {
  lassign [$input getAvgXY] ok x y
  set current [$input getNet]
  set own [output_pin [$input getInst]]
  set now [arrival $probe]
  set offset [expr {$now - [arrival $input]}]
  set ranked {}
  foreach net $nets {
    if {$net eq $current || ($own ne "" && $net eq [$own getNet])} {
      continue
    }
    lassign [nearest_pin $net $x $y] pin reach
    if {$reach > $::tnr_tap_reach} {
      continue
    }
    set guess [expr {[arrival $pin] + $::tnr_tap_wire * $reach + $offset}]
    lappend ranked [list [miss $guess $low $high $prefer] $net]
  }
  set best [list [miss $now $low $high $prefer] $current $now]
  foreach item [lrange [lsort -real -index 0 $ranked] 0 5] {
    set net [lindex $item 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set tried [arrival $probe]
    if {[miss $tried $low $high $prefer] < [lindex $best 0]} {
      set best [list [miss $tried $low $high $prefer] $net $tried]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  return [lrange $best 1 2]
}

# constraints again, now that the clocks are built
set ::clock_tree_built 1
source $::env(TNR_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps are sought within this reach, and a micron of stub is taken to cost this much delay
set ::tnr_tap_reach 40
set ::tnr_tap_wire 0.2

# each SRAM is clocked at or a little before the mean of the registers that it talks to:
# its read data go through logic to registers in the same cycle, and its inputs need
# 50 ps of hold. Within that window the clock goes where the setup slack at its inputs
# and behind its outputs is even, since an earlier clock helps the reads and costs the
# writes. The tree builder gives each SRAM a leaf buffer of its own, whose input moves
# up its branch.
set arrivals [tnr_register_arrivals clk]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set clk [$inst findITerm clk]
  set driver [driver_of [$clk getNet]]
  if {$driver eq "" || [llength [[$clk getNet] getITerms]] > 2 || ![is_tree_buffer [$driver getInst]]} {
    insert_buffer -buffer_cell $::env(TNR_SRAM_CLOCK_BUFFER) -load_pins [get_pins $name/clk] \
      -buffer_name ${name}_clkbuf -net_name ${name}_clk
    set driver [driver_of [$clk getNet]]
    utl::info FLW 950 "$name gets a clock buffer of its own"
  }
  set input ""
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set before [[$input getNet] getName]
  set was [arrival $clk]
  set talk [tnr_mean [lmap pin [tnr_sram_registers $inst $arrivals] {dict get $arrivals $pin}]]
  lassign [tnr_sram_slacks $inst] hold write read
  set earliest [expr {$talk - $::env(TNR_SRAM_CLOCK_LEAD)}]
  set even [expr {min($talk, max($earliest, $was - ($write - $read) / 2.0))}]
  lassign [retap $input $clk $earliest $talk $even [tree_nets [branch_root [$input getNet]]]] net now

  # the taps lie 20 to 30 ps apart, so the leaf buffer's size trims what is left
  set leaf [$driver getInst]
  set best [list [miss $now $earliest $talk $even] [$leaf getMaster] $now]
  foreach size $::env(TNR_SRAM_CLOCK_SIZES) {
    $leaf swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set tried [arrival $clk]
    if {[miss $tried $earliest $talk $even] < [lindex $best 0]} {
      set best [list [miss $tried $earliest $talk $even] [$leaf getMaster] $tried]
    }
  }
  $leaf swapMaster [lindex $best 1]
  estimate_parasitics -placement
  set now [lindex $best 2]
  lassign [tnr_sram_slacks $inst] hold write read
  utl::info FLW 952 [format "%s from %s to %s by %s: clock at %.1f ps, was %.1f, registers %.1f; hold %.1f ps, setup %.1f ps at its inputs, %.1f ps at its outputs" \
    $name $before [$net getName] [[$leaf getMaster] getName] $now $was $talk $hold $write $read]
  incr srams
}
utl::info FLW 953 "$srams SRAM clocks placed against their registers"

# gated branches: a leaf clock gate that the tree builder hangs on a leaf net clocks its
# registers up to 40 ps after the rest, which breaks the port budgets; such a gate moves
# to the net of its branch that brings its registers to the mean
set means {}
set owner {}
foreach clock [all_clocks] {
  set arrivals [tnr_register_arrivals [get_property $clock name]]
  dict set means [get_property $clock name] [tnr_mean [dict values $arrivals]]
  foreach pin [dict keys $arrivals] {
    dict set owner $pin [get_property $clock name]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set input [$inst findITerm CLK]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set registers [registers_below [$output getNet]]
  if {![llength $registers] || ![dict exists $owner [lindex $registers 0]]} {
    continue
  }
  set clock [dict get $owner [lindex $registers 0]]
  set late [expr {[tnr_mean [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]] - [dict get $means $clock]}]
  if {abs($late) <= $::env(TNR_GATE_SKEW)} {
    continue
  }
  set before [[$input getNet] getName]
  set target [expr {[arrival $input] - $late}]
  lassign [retap $input $input $target $target $target [tree_nets [branch_root [$input getNet]]]] net now
  set after [expr {[tnr_mean [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]] - [dict get $means $clock]}]
  utl::info FLW 954 [format "%s (%d registers) from %s to %s: %+.1f ps from the mean of %s, was %+.1f ps" \
    [$inst getName] [llength $registers] $before [$net getName] $after $clock $late]
  incr moved
}
utl::info FLW 955 "$moved clock gates moved in their branches"
detailed_placement

# scan_en leaves: the leaves were grouped along the strips after the first global
# placement, and a flip-flop that placement has since taken far away (one of
# u_homography, 200 um from the rest of its leaf, broke sign-off's slew limit)
# joins the leaf nearest to it; each leaf then stands at the middle of its loads
proc tnr_leaf_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_0_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    lappend leaves [list $inst $net {*}[tnr_leaf_centre $net]]
  }
}
set reach [expr {$::env(TNR_SCAN_EN_REACH) * $::dbu}]
set regrouped 0
foreach leaf $leaves {
  lassign $leaf inst net cx cy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $cx) + abs($y - $cy) <= $reach} {
      continue
    }
    set best $net
    set best_distance [expr {abs($x - $cx) + abs($y - $cy)}]
    foreach other $leaves {
      lassign $other other_inst other_net ox oy
      set d [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$d < $best_distance} {
        set best $other_net
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $net setDoNotTouch 0
      $best setDoNotTouch 0
      $iterm disconnect
      $iterm connect $best
      $net setDoNotTouch 1
      $best setDoNotTouch 1
      incr regrouped
    }
  }
}
foreach leaf $leaves {
  lassign $leaf inst net
  lassign [tnr_leaf_centre $net] x y
  $inst setDoNotTouch 0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}
utl::info FLW 964 "$regrouped scan_en loads more than $::env(TNR_SCAN_EN_REACH) um from their leaf join a nearer one; [llength $leaves] leaves moved to the middle of their loads"
detailed_placement

# sign-off holds the SE pins to their slew limit, which the flow's timing leaves
# out under case analysis, so a leaf with a slow edge gets a stronger buffer
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set stronger [[ord::get_db] findMaster $::env(TNR_SCAN_EN_BUFFER)]
set sized 0
foreach inst [$block getInsts] {
  if {![string match scan_en_tree_0_* [$inst getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
  }
  if {$worst > $::env(TNR_SCAN_EN_SLEW)} {
    $inst setDoNotTouch 0
    $inst swapMaster $stronger
    $inst setDoNotTouch 1
    incr sized
  }
}
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 956 "$sized scan_en leaves with a slew over $::env(TNR_SCAN_EN_SLEW) ps get $::env(TNR_SCAN_EN_BUFFER)"
detailed_placement

# useful skew, then hold of the scan paths into the delayed registers in shift
source $::env(TNR_SCRIPTS)/useful_skew.tcl
set delayed [tnr_useful_skew cts {estimate_parasitics -placement}]
detailed_placement
tnr_scan_hold $delayed {estimate_parasitics -placement}
detailed_placement

# settings of the router's own for this repair, where the tool layer gives them,
# and the placement's settings again for the repairs of later stages
if {[info exists ::env(TNR_CTS_SETTINGS)]} {
  source $::env(TNR_CTS_SETTINGS)
}
estimate_parasitics -placement
repair_timing_helper
source $::env(TNR_SCRIPTS)/port_buffers.tcl
tnr_port_buffers
detailed_placement
if {[info exists ::env(TNR_REPAIR_SETTINGS)]} {
  source $::env(TNR_REPAIR_SETTINGS)
}
check_placement -verbose

tnr_report cts
write_def $::env(TNR_REPORTS)/cts/cts.def
