# fillers, the final database and DEF, then timing on extracted wires at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source $::env(TNR_SCRIPTS)/reports.tcl
set_propagated_clock [all_clocks]

filler_placement $::env(TNR_FILL_CELLS)
global_connect

# the DEF for sign-off comes from the final database, before any extraction
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# the router's checker on the final wires
set out $::env(TNR_REPORTS)/final
file mkdir $out
drt::check_drc -output_file $out/drc.rpt

# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

tnr_extract 6_final
tnr_report final

foreach {net volts} [list VDD $::env(VOLTAGE) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -error_file $out/$net.grid.txt
}

# figures for the layout check: constraints, macros, supplies and wires
set figures [open $out/checks.txt w]
check_setup -verbose > $out/check_setup.txt

# an endpoint that check_setup calls unconstrained, with the start of its path,
# since a bound from set_max_delay on an asynchronous input does not count there
set lines [split [read [set file [open $out/check_setup.txt]]] "\n"]
close $file
set listing 0
foreach line $lines {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set start "(none)"
    foreach path [find_timing_paths -to [get_pins $name] -unconstrained -path_delay max] {
      set start [get_full_name [get_property $path startpoint]]
    }
    puts $figures "unconstrained $name $start"
  } elseif {$listing} {
    set listing 0
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set supply_open 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr supply_open
      if {$supply_open <= 10} {
        puts $figures "supply_open [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $figures "supply_open_pins $supply_open"

set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  foreach fault $faults {
    puts $figures "macro_fault [$inst getName] $fault"
    incr macro_faults
  }
}
puts $figures "macros [llength $macros]"
puts $figures "macro_faults $macro_faults"
puts $figures "placement_faults [catch {check_placement -verbose}]"
puts $figures "routed [design_is_routed]"
puts $figures "wiring_faults [check_wiring]"
close $figures

# both modes' constraints once more, between markers, for names that match nothing
utl::info FLW 962 "constraints of both modes read again"
set ::clock_tree_built 1
foreach sdc $::env(TNR_MODE_SDCS) {
  source $sdc
}
utl::info FLW 963 "constraints of both modes read"
