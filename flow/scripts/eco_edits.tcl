# the edits of a functional ECO, as the patch generator lists them, on the loaded database.
# New cells are placed, clocked and stitched once all of them exist; every net whose pins
# change is kept for the router.

set ::eco_new {}
set ::eco_nets [dict create]
set ::eco_pending {}
set ::eco_locked {}

# the database escapes brackets in instance names
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "no instance $name"
  }
  return $inst
}

proc eco_touch {net} {
  dict set ::eco_nets [$net getName] 1
}

proc eco_rename {name new} {
  [eco_find_inst $name] rename [eco_escape $new]
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master pins} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 973 "no cell $master for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell [eco_escape $name]]
  foreach {pin name} $pins {
    set net [eco_find_net $name]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  lappend ::eco_new $inst
  return $inst
}

# siblings are found now, since renames follow
proc eco_siblings {names} {
  return [lmap name $names {eco_find_inst $name}]
}

proc eco_register {name master data output siblings} {
  set inst [eco_cell $name $master [list D $data QN $output]]
  lappend ::eco_pending [list register $inst [eco_siblings $siblings]]
}

proc eco_reclock {name siblings} {
  lappend ::eco_pending [list reclock [eco_find_inst $name] [eco_siblings $siblings]]
}

# the scan enable tree is kept as built, so its nets open for the change only
proc eco_attach {iterm net} {
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      dict set kept $other [$other isDoNotTouch]
      $other setDoNotTouch 0
      eco_touch $other
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict for {other flag} $kept {
    $other setDoNotTouch $flag
  }
}

proc eco_connect {name pin net} {
  eco_attach [[eco_find_inst $name] findITerm $pin] [eco_find_net $net]
}

proc eco_connect_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  eco_touch [$bterm getNet]
  $bterm disconnect
  set net [eco_find_net $net]
  $bterm connect $net
  eco_touch $net
}

# the scan enable tree is kept as built, so its nets open for a removed load only
proc eco_remove {name} {
  set inst [eco_find_inst $name]
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      eco_touch $net
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

# the scan chain closes over a removed register
proc eco_remove_register {name} {
  set inst [eco_find_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_in
  }
  eco_remove $name
}

# nets that the edits left without pins
proc eco_drop_empty_nets {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset ::eco_nets $name
    }
  }
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

# new cells start in the middle of the placed cells that they share a net with, those
# next to placed cells first; nets of more than 24 pins are left out of the middle
proc eco_place {} {
  set todo $::eco_new
  while {[llength $todo]} {
    set left {}
    foreach inst $todo {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [eco_placed $neighbour]} {
            lassign [eco_centre $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $todo]} {
      utl::error FLW 974 "[llength $left] new cells have no placed neighbour"
    }
    set todo $left
  }
}

proc eco_distance {one two} {
  lassign [eco_centre $one] x1 y1
  lassign [eco_centre $two] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc eco_nearest {inst others} {
  set best ""
  foreach other $others {
    set distance [eco_distance $inst $other]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# clock port of a pin, followed back through buffers, inverters and clock gates
proc eco_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# the scan flip-flops of the database by distance from an instance
proc eco_flops_by_distance {inst} {
  set flops {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other ne $inst && [string match SDFH* [[$other getMaster] getName]] && [lsearch -exact $::eco_new $other] < 0} {
      lappend flops [list [eco_distance $inst $other] $other]
    }
  }
  return [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
}

# a new register goes into the chain of its clock domain right after the nearest
# flip-flop of that domain, which the chain then reaches through it
proc eco_stitch {inst} {
  set domain [eco_clock_port [$inst findITerm CLK]]
  foreach flop [eco_flops_by_distance $inst] {
    if {[eco_clock_port [$flop findITerm CLK]] ne $domain} {
      continue
    }
    set output [[$flop findITerm QN] getNet]
    set next [lmap iterm [$output getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
    set ports [$output getBTerms]
    if {![llength $next] && ![llength $ports]} {
      continue
    }
    # a chain must not end on the first stage of a synchronizer
    if {[llength $ports] && [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]} {
      continue
    }
    set own [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $output
    foreach iterm $next {
      $iterm disconnect
      $iterm connect $own
    }
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $own
    }
    eco_touch $output
    eco_touch $own
    utl::info FLW 975 "[$inst getName] follows [$flop getName] in the scan chain of $domain"
    return
  }
  utl::error FLW 976 "no scan chain of $domain for [$inst getName]"
}

# new registers take the clock leaf and scan enable net of their nearest sibling in the
# tree, and then join a scan chain
proc eco_join {} {
  foreach item $::eco_pending {
    lassign $item kind inst siblings
    set neighbour [eco_nearest $inst $siblings]
    set clock [[$neighbour findITerm CLK] getNet]
    set enable [[$neighbour findITerm SE] getNet]
    eco_attach [$inst findITerm CLK] $clock
    eco_attach [$inst findITerm SE] $enable
    utl::info FLW 977 "[$inst getName] is clocked by [$clock getName] beside [$neighbour getName]"
  }
  foreach item $::eco_pending {
    lassign $item kind inst
    if {$kind eq "register"} {
      eco_stitch $inst
    }
  }
}

# every placed cell but the given ones is locked for the legalizer, and placed again after
proc eco_lock {free} {
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}

proc eco_unlock {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  set ::eco_locked {}
}

# new cells on paths that miss setup take the fastest threshold voltage of their
# footprint, pass by pass until no such cell is left on them; each keeps its place and its
# pins. The repair takes on no end that lies far behind all the others, and an ECO's
# copied cone can leave a few such ends alone
proc eco_fast_new_cells {} {
  set new [dict create]
  foreach inst $::eco_new {
    dict set new [$inst getName] 1
  }
  set swapped 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set count 0
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        if {![dict exists $new $name]} {
          continue
        }
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
          continue
        }
        set faster [get_lib_cells -quiet */${stem}SL]
        if {![llength $faster]} {
          continue
        }
        replace_cell [get_cells $name] [lindex $faster 0]
        incr count
      }
    }
    incr swapped $count
    if {!$count} {
      break
    }
  }
  puts "eco_fast_new_cells: $swapped new cells took the fastest threshold, setup [format %.1f [worst_slack -max]] ps"
  return $swapped
}

# the global placer spreads the new cells from their starting places, with every other
# cell locked; from the middles of their neighbours alone the copied cones pile up
proc eco_spread {free} {
  eco_lock $free
  global_placement -incremental -density $::env(PLACE_DENSITY)
  eco_unlock
}

# padding, in sites on each side, keeps room for the wires of a cluster of new cells
proc eco_legalize {free {padding 0}} {
  eco_lock $free
  if {$padding > 0} {
    set_placement_padding -instances [dict keys $free] -left $padding -right $padding
  }
  detailed_placement
  if {$padding > 0} {
    set_placement_padding -instances [dict keys $free] -left 0 -right 0
  }
  eco_unlock
  foreach inst [dict keys $free] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        eco_touch [$iterm getNet]
      }
    }
  }
}

# the touched nets lose their wires, so the router draws them anew
proc eco_unroute {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 978 "$count touched nets unrouted"
}

# cells that a repair added or resized since a record of the masters
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_changed {masters} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      dict set changed $inst 1
    }
  }
  return $changed
}

# the next scan flip-flop from a net, or "" at the chain's scan_out, through the buffers
# that hold repair put on the way (a dozen in a row on some shift paths)
proc eco_next_in_chain {net} {
  set front [list $net]
  for {set level 0} {$level < 32} {incr level} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return ""
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set front $next
  }
  utl::error FLW 979 "no scan flip-flop or scan_out behind [[lindex $front 0] getName]"
}

# each scan chain from its scan_in to its scan_out, reported as the stitch step does
proc eco_report_chains {} {
  set block [ord::get_db_block]
  for {set k 0} {$k < 16} {incr k} {
    set count 0
    set last ""
    set flop [eco_next_in_chain [[$block findBTerm "scan_in\[$k\]"] getNet]]
    while {$flop ne ""} {
      incr count
      set last [$flop getName]
      set flop [eco_next_in_chain [[$flop findITerm QN] getNet]]
    }
    utl::info FLW 923 "scan chain $k: $count flip-flops, ends at $last"
  }
}

# setup, hold short of the margin, slew or capacitance missed anywhere
proc eco_misses {} {
  return [expr {[worst_slack -max] < 0 || [worst_slack -min] < $::env(HOLD_SLACK_MARGIN)
                || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# the detailed route goes on from its wires while violations are left and their count
# falls, since one call stops once a round gains nothing
proc eco_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

proc eco_detailed_route {route_args report} {
  file delete $report
  detailed_route {*}$route_args
  set count [eco_violations $report]
  for {set call 1} {$call < 4 && $count > 0} {incr call} {
    utl::info FLW 979 "$count router violations left, the route goes on from its wires"
    file delete $report
    detailed_route {*}$route_args
    set left [eco_violations $report]
    if {$left >= $count} {
      set count $left
      break
    }
    set count $left
  }
  return $count
}
