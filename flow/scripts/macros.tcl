# macro rows along the north and south edges, found by instance name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# classify by unit and number, whatever the generate block is called
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set kind ""
  foreach {unit word} {u_tap_xbar bank u_xform_buf xform u_feat_in flist u_mesh_solver vertex} {
    if {[string match "${unit}*" $name] && [regexp "${word}\[^0-9\]*(\[0-9\]+)" $name -> number]} {
      set kind $word
      break
    }
  }
  if {$kind eq ""} {
    utl::error FLW 901 "macro $name matches no unit of the floorplan"
  }
  dict set macros $kind$number $name
}

set north {vertex0 vertex1 xform0 xform1 flist0 flist1 bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7}
set south {flist2 flist3 bank8 bank9 bank10 bank11 bank12 bank13 bank14 bank15 xform2 xform3 xform4 xform5}
if {[dict size $macros] != 28} {
  utl::error FLW 902 "found [dict size $macros] macros, the floorplan has 28: [dict keys $macros]"
}

# the first macro of a pair turns its pins east, the second keeps them west;
# pairs share a channel and stand back to back across a blocked gap
set width 16.72
set gap $::env(TNR_PAIR_GAP)
set channel [expr {($core_right - $core_left - 14 * $width - 6 * $gap) / 7.0}]
utl::info FLW 903 "macro channel [format %.3f $channel] um, gap between pairs $gap um"

foreach {row names} [list north $north south $south] {
  set x $core_left
  foreach {first second} $names {
    foreach key [list $first $second] side {east west} {
      set inst [$block findInst [dict get $macros $key]]
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      if {$row eq "north"} {
        set y [expr {$core_top - $height}]
        set orient [expr {$side eq "east" ? "MY" : "R0"}]
      } else {
        set y $core_bottom
        set orient [expr {$side eq "east" ? "R180" : "MX"}]
      }
      set site_x [expr {$core_left + floor(($x - $core_left) / 0.054 + 1e-6) * 0.054}]
      place_macro -macro_name [$inst getName] -location [list $site_x $y] -orientation $orient
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]} {
        utl::error FLW 904 "[$inst getName] lies outside the core"
      }
      set x [expr {$x + $width + ($side eq "east" ? $channel : $gap)}]
    }
  }
}
