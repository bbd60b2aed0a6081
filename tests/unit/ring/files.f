rtl/tnr_pkg.sv
rtl/tnr_sync.sv
rtl/tnr_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/tnr_clock_ctrl.sv
rtl/tnr_ring_node.sv
rtl/tnr_cfg_snap.sv
tests/unit/ring/tb_ring.sv
