# slew limits as the SDC sets them
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  lappend ::slew_limits $args
  sdc_set_max_transition {*}$args
}
source [file dirname [info script]]/layout_read.tcl
set corner [lindex $corners 0]
set_propagated_clock [all_clocks]

# the tree from each clock source: repeaters and gates are walked through, the rest are sinks
proc walk_tree {clock source} {
  set front [list $source]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $cell is_clock_gate]} {
          dict set seen $name gate
          if {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          dict set seen $name repeater
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
          dict set seen $name sram
        } elseif {[get_property $cell is_sequential]} {
          dict set seen $name flop
        } else {
          dict set seen $name other
        }
        lappend ::tree_pins($clock) $pin
      }
      lappend ::tree_pins($clock) $driver
    }
    set front $next
  }
  return $seen
}

set report [open $env(CLOCK_TREE_REPORT) w]
puts $report "# corner $corner, parasitics $parasitics"
puts $report "# clock tree built $tree_built"
puts $report "clock\tgroup\tpin\tlatency_ps\tslew_ps"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set ::tree_pins($clock_name) {}
  foreach source [get_property $clock sources] {
    dict for {name group} [walk_tree $clock_name $source] {
      set pin [get_pins $name]
      set latency [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max]
      puts $report "$clock_name\t$group\t$name\t$latency\t$slew"
    }
  }
}

# slew at every pin of each tree against the SDC's limits; a limit on a clock without
# -data_path, or on the design, binds its clock pins
set design [current_design]
puts $report "# slew limits [llength $slew_limits]"
foreach limit $slew_limits {
  set flags [lrange $limit 0 end-2]
  set value [lindex $limit end-1]
  set objects [lindex $limit end]
  if {"-data_path" in $flags} continue
  set property slew_max
  if {"-rise" in $flags && "-fall" ni $flags} { set property slew_max_rise }
  if {"-fall" in $flags && "-rise" ni $flags} { set property slew_max_fall }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set bound {}
    foreach object $objects {
      if {$object eq $design || $object eq $clock} {
        set bound $::tree_pins($clock_name)
      } elseif {![catch {get_full_name $object} object_name]} {
        foreach pin $::tree_pins($clock_name) {
          if {[get_full_name $pin] eq $object_name} { lappend bound $pin }
        }
      }
    }
    foreach pin $bound {
      puts $report "limit\t$clock_name\t[get_full_name $pin]\t$value\t[get_property $pin $property]"
    }
  }
}
close $report
