rtl/tnr_sram_256x64.sv
tb/models/fakeram_256x64.sv
rtl/tnr_xbar_queue.sv
rtl/tnr_xbar_fill.sv
rtl/tnr_tap_xbar.sv
tests/unit/xbar/tb_xbar.sv
