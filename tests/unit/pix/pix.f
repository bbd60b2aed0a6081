rtl/tnr_pkg.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/tnr_clock_gate.sv
rtl/tnr_clock_ctrl.sv
rtl/tnr_lane_fifo.sv
rtl/tnr_pix_in.sv
rtl/tnr_pix_out.sv
tests/unit/pix/tb_pix_harness.sv
tests/unit/pix/tb_pix.sv
