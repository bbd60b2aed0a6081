# one picture a run, drawn by openroad from a placed DEF: the layout or the congestion estimate
set platform $::env(FLOW_HOME)/platforms/asap7
set place_dir $::env(TNR_PLACE_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

if {$::env(TNR_PICTURE) eq "layout"} {
  read_def $place_dir/placed.def
  save_image -width 800 \
    -display_option {{Nets/*} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Detailed view} true} \
    $place_dir/layout.png
} else {
  # the routing estimate after the first timing-driven global placement
  read_def $place_dir/global_placed.def
  save_image -width 800 \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {{Nets/*} false} \
    -display_option {{Layers/*} false} \
    $place_dir/congestion.png
}
