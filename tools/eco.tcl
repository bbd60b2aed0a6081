# repair of the routed design on extracted wires, routed and extracted again after each round;
# rounds that lose are taken back
repair_routed_timing \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
