# wiring faults that an ECO's incremental routes leave (two rings of wire on scan
# enable nets in ECO 2), found by laypnr's own wiring check: each net that the check
# names loses its wires and is routed again, up to three times while faults remain
proc eco_wiring_nets {} {
  tee -quiet -variable listing {check_wiring -verbose}
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line [split $listing "\n"] {
    foreach word [split $line] {
      if {$word ne "" && [$block findNet $word] ne "NULL"} {
        dict set nets $word 1
      }
    }
  }
  return [dict keys $nets]
}

for {set round 1} {$round <= 3} {incr round} {
  set faulty [eco_wiring_nets]
  if {![llength $faulty]} {
    break
  }
  utl::info FLW 979 "wiring faults on [llength $faulty] nets, routed again: [join $faulty {, }]"
  global_route -start_incremental
  foreach name $faulty {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
set faults [check_wiring]
if {$faults} {
  utl::error FLW 980 "$faults wiring faults left after the ECO's routing"
}
