# every DFFHQN becomes its SDFH scan twin of the same size and threshold, under
# the same name; SE and SI stay open until the chains are stitched after global placement.
# swapMaster refuses masters with more pins, so each flop is made anew.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for [$inst getName] ($master)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

# a flop of any other kind has no twin and would be left out of the chains
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    utl::error FLW 912 "[$inst getName] is a $name, which has no scan twin"
  }
}
utl::info FLW 913 "$swapped flip-flops swapped for scan flip-flops"
