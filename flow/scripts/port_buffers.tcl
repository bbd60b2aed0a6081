# sign-off wants a buffer between every input that switches and the logic. A setup
# repair that rebuilds a port's cone can leave the port on several gates (it took the
# buffer of m_axis_pix_tready), so such an input gets a buffer of its own again. Clock
# inputs and ports that drive a kept tree keep their trees.
proc tnr_port_buffers {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {[lsearch -exact {clk ring_clk} $name] >= 0} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    # a port that drives a kept tree (scan_en) keeps it as built
    set kept 0
    foreach iterm $loads {
      if {[[$iterm getInst] isDoNotTouch]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
      continue
    }
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set index [incr ::tnr_port_buffer_count]
    insert_buffer -buffer_cell $::env(TNR_PORT_BUFFER) -load_pins $pins \
      -buffer_name tnr_port_buffer_$index -net_name tnr_port_net_$index
    utl::info FLW 960 "$name drove [llength $loads] cells and gets a buffer of its own"
    incr count
  }
  return $count
}
