# one picture a run, drawn by openroad from a DEF: the routed layout, or the congestion of a global route
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(TNR_PICTURE_DEF)

if {$::env(TNR_PICTURE) eq "routed"} {
  # supply straps hidden, so that the signal and clock wires show
  save_image -width 800 \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(TNR_PICTURE_PNG)
} else {
  # the DEF holds no global routes, so openroad routes it again with the flow's layers
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  source flow/scripts/grt_setup.tcl
  global_route -allow_congestion
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -width 800 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/*} false} \
    -display_option {{Layers/*} false} \
    $::env(TNR_PICTURE_PNG)
}
