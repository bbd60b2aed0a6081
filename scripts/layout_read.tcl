set platform $env(FLOW_HOME)/platforms/asap7

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# timing views, one set per corner; the macros have a typical view only
set corner_tags {slow SS fast FF typical TT}
set corners $env(LAYOUT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set views {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name release
      lappend views $platform/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${tag}_nldm_$release.lib.gz
    }
    lappend views $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  lappend views $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
  foreach view $views {
    read_liberty -corner $corner $view
  }
}

# layout, constraints, parasitics
read_def $env(LAYOUT_DEF)
read_sdc $env(LAYOUT_SDC)

# a clock port that still drives its sinks directly has no tree yet: such a layout is
# timed with ideal clocks at the 60 ps clock slew that sign-off allows on ASAP7
set tree_built 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"]
    if {[llength $loads] > 32} {
      set tree_built 0
    }
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_transition 60 [all_clocks]
}
source $platform/setRC.tcl
if {$env(LAYOUT_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $env(LAYOUT_SPEF)
  }
  set parasitics "extracted ([file tail $env(LAYOUT_SPEF)])"

  # a driver without parasitics is allowed only where its net has no load
  with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $unannotated "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
    if {$driver eq ""} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] loaded nets have no parasitics in $env(LAYOUT_SPEF), such as [lrange $bare 0 4]"
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
