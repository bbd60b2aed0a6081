# connectivity of the database that an ECO starts from, for the patch generator:
# one line per port, instance and connected signal pin
read_db $::env(TNR_ECO_START)

set block [ord::get_db_block]
set out [open $::env(TNR_ECO_DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $out [list port [$bterm getName] [$net getName] [$bterm getIoType]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [list inst [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      puts $out [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]]
    }
  }
}
close $out
