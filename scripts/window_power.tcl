source [file dirname [info script]]/layout_read.tcl
set corner [lindex $corners 0]
set per_second [sta::time_ui_sta 1.0]

# annotation from the simulation: register outputs, input ports, instantiated cells
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set annotated [dict create register 0 port 0 pin 0]
set gate_outputs {}
set activity [open $env(POWER_ACTIVITY)]
gets $activity
while {[gets $activity line] >= 0} {
  lassign [split $line "\t"] kind name density duty
  set density [expr {$density * $per_second}]
  switch $kind {
    register {
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set high [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
        set_power_activity -pins $pin -density $density -duty $high
      }
    }
    port {
      if {$name in $clock_ports} continue
      set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
    }
    pin {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend gate_outputs [get_full_name $pin]
      }
      set_power_activity -pins $pin -density $density -duty $duty
    }
  }
  dict incr annotated $kind
}
close $activity

# gates that synthesis inferred pass their clock while the enable is high; the enable's
# share of time is propagated, so their outputs are estimated. Two rounds settle a gate
# that sits behind another one. Gates held open pass their clock all the time.
set held_open [expr {[info exists env(POWER_GATES_OPEN)] && $env(POWER_GATES_OPEN)}]
set inferred {}
set estimated {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {[get_full_name $output] ni $gate_outputs} {
    lappend inferred $gate
    lappend estimated $gate
  } elseif {$held_open} {
    lappend estimated $gate
  }
}
for {set round 0} {$round < 2} {incr round} {
  set settings {}
  foreach gate $estimated {
    set clock_in [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] activity] 0]
    set enable [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] activity] 1]
    set share [expr {$held_open ? 1.0 : $enable}]
    lappend settings [get_pins -of_objects $gate -filter "direction == output"] [expr {$clock_in * $share}]
  }
  foreach {pin density} $settings {
    set_power_activity -pins $pin -density [expr {$density * $per_second}] -duty 0.5
  }
}

# report
set report [open $env(POWER_REPORT) w]
puts $report "corner $corner"
puts $report "parasitics $parasitics[expr {$tree_built ? "" : ", no clock tree (ideal clocks, 60 ps slew)"}]"
puts $report "annotated registers [dict get $annotated register] ports [dict get $annotated port] cell_pins [dict get $annotated pin]"
puts $report "clock_gates instantiated [llength $gate_outputs] inferred [llength $inferred][expr {$held_open ? ", all held open" : ""}]"
close $report
with_output_to_variable text { report_power -corner $corner }
with_output_to_variable annotation { report_activity_annotation }
set report [open $env(POWER_REPORT) a]
puts $report $text
puts $report $annotation
close $report
puts $text
puts $annotation
