# stitches the scan flip-flops by location into 16 chains and builds the scan_en tree

set db [ord::get_db]
set block [ord::get_db_block]

# clock port of a pin, followed back through buffers, inverters and clock gates
proc clock_port {iterm} {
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a path that climbs the left half of a strip and comes back down the right half,
# so each chain starts and ends near the scan pins on the south edge
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 0]
  }
  return $order
}

# a chain must not end on the first stage of a synchronizer
proc move_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
    if {![regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$|$)} [[lindex $chain end] getName]]} {
      break
    }
    set last [lindex $chain end]
    set chain [lreplace $chain end end]
    set chain [linsert $chain end-1 $last]
  }
  return $chain
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  return $bterm
}

# the RTL ties scan_out low: take the tie cells and their buffers off the port
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

# flip-flops by clock domain, with their centres
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  set item [concat [list $inst] [centre $inst]]
  if {$domain eq "clk"} {
    lappend core_flops $item
  } elseif {$domain eq "ring_clk"} {
    lappend ring_flops $item
  } else {
    utl::error FLW 922 "[$inst getName] is clocked by '$domain', neither clk nor ring_clk"
  }
}

# chains 0 to 14: equal vertical strips of the core domain; chain 15: the ring domain
set strips 15
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set chains {}
for {set k 0} {$k < $strips} {incr k} {
  set first [expr {$k * $total / $strips}]
  set last [expr {($k + 1) * $total / $strips - 1}]
  lappend chains [move_end [strip_order [lrange $core_flops $first $last]]]
}
lappend chains [move_end [strip_order $ring_flops]]

# stitch: scan_in[k], SI of each flop from QN of the one before, scan_out[k]
set k 0
foreach chain $chains {
  set previous [[port_net "scan_in\[$k\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    [port_net "scan_in\[$k\]"] connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  set out [port_net "scan_out\[$k\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    remove_dead $tied
  }
  $out connect $previous
  utl::info FLW 923 "scan chain $k: [llength $chain] flip-flops, ends at [[lindex $chain end] getName]"
  incr k
}

# scan_en: a tree of its own over the SE pins of every flip-flop and clock gate,
# leaves along the strips, every buffer kept as built
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [concat [list $inst] [centre $inst]]
  }
}
set gates [lsort -integer -index 1 $gates]

# each gate joins the strip of flip-flops it stands in
set order {}
set next 0
for {set k 0} {$k < $strips} {incr k} {
  set first [expr {$k * $total / $strips}]
  set last [expr {($k + 1) * $total / $strips - 1}]
  set members [lrange $core_flops $first $last]
  while {$next < [llength $gates]
         && ($k == $strips - 1 || [lindex $gates $next 1] < [lindex $core_flops [expr {$last + 1}] 1])} {
    lappend members [lindex $gates $next]
    incr next
  }
  lappend order {*}[strip_order $members]
}
lappend order {*}[lindex $chains end]

# the gates from synthesis come with their test enable tied low, and those ties go
set scan_en [[port_net scan_en] getNet]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set node_master [$db findMaster BUFx8_ASAP7_75t_R]
set loads {}
set old_nets {}
foreach inst $order {
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net ne "NULL"} {
    if {$net ne $scan_en} {
      lappend old_nets [$net getName]
    }
    $se disconnect
  }
  lappend loads [concat [list $se] [centre $inst]]
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead $net
  }
}

set tree {}
set level 0
set group 24
set master $leaf_master
while {[llength $loads] > 16} {
  set nodes {}
  for {set first 0} {$first < [llength $loads]} {incr first $group} {
    set members [lrange $loads $first [expr {$first + $group - 1}]]
    set index [expr {$first / $group}]
    set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member load x y
      $load connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend nodes [list [$buffer findITerm A] $x $y]
  }
  set loads $nodes
  set group 16
  set master $node_master
  incr level
}
foreach member $loads {
  [lindex $member 0] connect $scan_en
}
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 924 "scan_en tree of $level levels over [llength [lindex $chains 0]] flip-flops a chain and [llength $gates] clock gates"
