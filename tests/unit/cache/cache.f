rtl/tnr_pkg.sv
rtl/tnr_sram_256x64.sv
tb/models/fakeram_256x64.sv
rtl/tnr_xbar_queue.sv
rtl/tnr_xbar_fill.sv
rtl/tnr_tap_xbar.sv
rtl/tnr_walk_fifo.sv
rtl/tnr_walk_parts.sv
rtl/tnr_walk_coeff.sv
rtl/tnr_walk_box.sv
rtl/tnr_walk_lookup.sv
rtl/tnr_walk_slowest.sv
rtl/tnr_walk_ready.sv
rtl/tnr_walk_fetch.sv
rtl/tnr_cache_ctrl.sv
rtl/tnr_lane_csa.sv
rtl/tnr_warp_map.sv
tests/unit/cache/tb_cache.sv
