# placed timing at the slow corner, region densities, and the DEFs for sign-off and pictures
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(TNR_PLACE_DIR)

estimate_parasitics -placement
report_worst_slack -max > $out/timing_summary.txt
report_tns >> $out/timing_summary.txt
report_worst_slack -min >> $out/timing_summary.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/timing_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/timing_paths.txt
report_design_area > $out/area.txt

# failing paths by the units they start and end in
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return "(port)"
}
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set pairs $key [list 1 $slack]
  }
}
set table [open $out/timing_units.txt w]
puts $table [format "%-44s %6s %9s" "start -> end" ends worst_ps]
foreach {key value} [lsort -stride 2 -index {1 1} -real $pairs] {
  puts $table [format "%-44s %6d %9.1f" $key {*}$value]
}
close $table

# density by region: the band split into thirds, and the channels of each macro row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]
set bottom [$core yMin]
set top [$core yMax]
set third [expr {($right - $left) / 3}]
set row_height [expr {42 * $dbu}]
set regions [list \
  "north row" $left [expr {$top - $row_height}] $right $top \
  "south row" $left $bottom $right [expr {$bottom + $row_height}] \
  "band west" $left [expr {$bottom + $row_height}] [expr {$left + $third}] [expr {$top - $row_height}] \
  "band centre" [expr {$left + $third}] [expr {$bottom + $row_height}] [expr {$left + 2 * $third}] [expr {$top - $row_height}] \
  "band east" [expr {$left + 2 * $third}] [expr {$bottom + $row_height}] $right [expr {$top - $row_height}]]

proc overlap {a_lx a_ly a_ux a_uy b_lx b_ly b_ux b_uy} {
  set width [expr {min($a_ux, $b_ux) - max($a_lx, $b_lx)}]
  set height [expr {min($a_uy, $b_uy) - max($a_ly, $b_ly)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

set table [open $out/density.txt w]
puts $table [format "%-12s %10s %10s %8s" region free_um2 cells_um2 density]
foreach {name lx ly ux uy} $regions {
  set free [expr {double($ux - $lx) * ($uy - $ly)}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [overlap $lx $ly $ux $uy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area == 0.0} {
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set free [expr {$free - $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set scale [expr {double($dbu) * $dbu}]
  puts $table [format "%-12s %10.0f %10.0f %7.1f%%" $name [expr {$free / $scale}] [expr {$cells / $scale}] [expr {100.0 * $cells / $free}]]
}
close $table

write_def $out/placed.def
