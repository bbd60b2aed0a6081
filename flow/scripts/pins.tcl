# pins by edge: streams west and east, reads north, ring, clocks, resets and scan south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# side pins stay inside the logic band, clear of the macro rows and their halo
set halo $::env(MACRO_ROWS_HALO_Y)
set west_low [expr {$core_bottom + 42 + $halo}]
set west_high [expr {$core_top - 84 - $halo}]
set east_low [expr {$core_bottom + 84 + $halo}]
set east_high [expr {$core_top - 42 - $halo}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set_io_pin_constraint -region left:$west_low-$west_high -pin_names [port_names {s_axis_pix_* s_axis_feat_*}]
set_io_pin_constraint -region right:$east_low-$east_high -pin_names [port_names {m_axis_pix_*}]

# the read port sits above the tile banks and the cache controller under them
set_io_pin_constraint -region top:[expr {0.45 * $die_width}]-[expr {0.9 * $die_width}] -pin_names [port_names {m_axi_*}]

# the clock enters at the middle of the south edge, on the way to the root gates
set_io_pin_constraint -region bottom:[expr {0.5 * $die_width - 10}]-[expr {0.5 * $die_width + 10}] -pin_names [port_names {clk}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {ring_* rst_n scan_*}]
