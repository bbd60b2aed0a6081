rtl/tnr_pkg.sv
rtl/tnr_lane_csa.sv
rtl/tnr_lane_fifo.sv
rtl/tnr_warp_map.sv
rtl/tnr_warp_lane.sv
tb/tnr_model_pkg.sv
tests/unit/lane/tb_map_check.sv
tests/unit/lane/tb_lane_harness.sv
tests/unit/lane/tb_lane.sv
