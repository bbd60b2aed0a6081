# clock wires on M5 and its neighbours, not the platform's mean of all layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# root clock gates at the clock entry, their enable registers beside them
set clk_pin [[$block findBTerm clk] getBBox]
set entry_x [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2}]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set entry_y [expr {[$core yMin] + 2 * $row_height}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match *u_icg [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 3} {
  utl::error FLW 941 "found [llength $gates] root clock gates, the clock control has 3"
}

set column [expr {$entry_x - round(6.0 * $dbu)}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  # the enable comes from a register, maybe through inverters or buffers
  set chain [list $gate]
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      utl::error FLW 942 "enable of [$gate getName] comes from $master, not from a register"
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set x $column
  foreach inst $chain {
    $inst setLocation $x $entry_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] + round(0.216 * $dbu)}]
  }
  utl::info FLW 943 "[$gate getName] and [expr {[llength $chain] - 1}] enable cells at the clock entry"
  set column [expr {$column + round(4.0 * $dbu)}]
}
detailed_placement
