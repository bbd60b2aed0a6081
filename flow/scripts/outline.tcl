# sizes the 2:1 outline from the synthesized netlist and writes it as make settings
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(TNR_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells, macros and the area that the scan twins add
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    incr flops
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}

# core at the target utilization of the free area, 2:1
set utilization $::env(TNR_UTILIZATION)
set sized_area [expr {$cell_area + $scan_area}]
set free_area [expr {$sized_area / $utilization}]
set core_area [expr {$free_area + $macro_area}]
set width [expr {sqrt(2.0 * $core_area)}]

# each edge holds seven mirrored pairs of 16.72 um macros with a channel inside
# every pair and a blocked gap between pairs, so the width has a floor
set macro_width 16.72
set row_floor [expr {14 * $macro_width + 7 * $::env(TNR_CHANNEL_MIN) + 6 * $::env(TNR_PAIR_GAP)}]
set limited_by "utilization"
if {$width < $row_floor} {
  set width $row_floor
  set limited_by "macro rows"
}

# snap to the placement grid: 0.054 um sites and 0.27 um rows
set site 0.054
set row 0.27
set margin $::env(TNR_CORE_MARGIN)
set width [expr {ceil($width / ($site * 2)) * $site * 2}]
set rows [expr {int(ceil($width / 2.0 / $row))}]

# the north macros hang from the core edge with their pins on the 0.048 um M4 tracks
while {abs(fmod($margin + $rows * $row + 0.0005, 0.048)) > 0.001} {
  incr rows
}
set height [expr {$rows * $row}]

# once the RTL is frozen the outline is fixed, and the netlist only reports its utilization
if {[info exists ::env(TNR_CORE_WIDTH)] && $::env(TNR_CORE_WIDTH) ne ""} {
  set width $::env(TNR_CORE_WIDTH)
  set height $::env(TNR_CORE_HEIGHT)
  set limited_by "fixed at RTL freeze"
}
set core_free [expr {$width * $height - $macro_area}]

set out [open $::env(TNR_OUTLINE) w]
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $width}]] [format %.3f [expr {$margin + $height}]]"
puts $out "export DIE_AREA = 0 0 [format %.3f [expr {2 * $margin + $width}]] [format %.3f [expr {2 * $margin + $height}]]"
puts $out "TNR_SIZED_AREA = [format %.1f $sized_area]"
close $out

set report [open $::env(TNR_OUTLINE_REPORT) w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "flops $flops"
puts $report "scan_allowance_um2 [format %.1f $scan_area]"
puts $report "sized_area_um2 [format %.1f $sized_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format %.3f $width] x [format %.3f $height]"
puts $report "free_area_um2 [format %.1f $core_free]"
puts $report "utilization_pct [format %.1f [expr {100.0 * $sized_area / $core_free}]]"
puts $report "limited_by $limited_by"
close $report
