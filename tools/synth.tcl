# gatesyn tools/synth.tcl OUT_DIR SDC LANES SOURCES..
lassign $argv out_dir sdc lanes
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# slow corner, RVT first for the time unit, then LVT and SLVT, macros last
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# the layout avoids the platform's hard-to-route cells, and every flip-flop must
# have an SDFH twin for the scan swap, so only DFFHQN may be chosen
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# registers stay as written so that the sign-off rtl check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the cache tags are an array of about 7,700 bits
set_memory_limit 16384

# bits of unpacked arrays are named as Yosys with slang names them (s4_x[94],
# tag_use[0][1001]), so that each register of the netlist pairs by name with
# its register in the sign-off rtl check's reading of the RTL
read_rtl -top tnr -arrays bits -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# the instantiated root clock gates stay as placed
set_dont_touch [get_cells -hierarchical *u_icg]

# leaf gates for enabled register banks, the same cell as the root gates. An ECO
# names in TNR_UNGATED the registers that must keep their enable as a multiplexer,
# because a gate of their own would add a cell to the frozen clock tree
set ungated {}
if {[info exists ::env(TNR_UNGATED)] && $::env(TNR_UNGATED) ne ""} {
  set handle [open $::env(TNR_UNGATED)]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend ungated $line
    }
  }
  close $handle
}
if {[llength $ungated]} {
  set_clock_gating -cells ICGx2_ASAP7_75t_R -except $ungated
} else {
  set_clock_gating -cells ICGx2_ASAP7_75t_R
}

# inner stages and clock gating hints guide the equivalence check. The goal is
# speed: under the balanced goal one path that the estimate misses by over 15%
# (FLOW-042) let every other path miss by as much, and the multipliers were
# built for about 800 ps
file mkdir $out_dir
file delete -force $out_dir/hints
# an ECO names in TNR_LIKE the choices of the synthesis before it, so that the
# operators of unchanged text are built as the layout holds them; the hints of
# its stages then fit the cells that the ECO keeps, and its proof decides
set like {}
if {[info exists ::env(TNR_LIKE)] && $::env(TNR_LIKE) ne ""} {
  set like [list -like $::env(TNR_LIKE)]
}
synthesize -effort high -goal speed -stages $out_dir/hints {*}$like

write_netlist $out_dir/tnr.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_choices > $out_dir/choices.txt
write_register_record -flat $out_dir/registers.tsv
