# the last repair of an ECO on its routed design, in laypnr's own command: repair on
# extracted wires that routes late long nets again on faster layers, buffers and sizes,
# routes and extracts after each round and takes back the rounds that lose. The calling
# script locks the base's cells that the ECO left as they were, and the repairs here move
# no cell and place nothing again, so that only new and resized cells are placed
repair_routed_timing -rounds 3 -setup_margin $::env(TNR_ECO_SETUP_AIM) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_cell_moves -skip_placing_again} \
  -hold_args [list -hold_missed_only -skip_cell_moves -skip_placing_again] \
  -route_args $route_args
