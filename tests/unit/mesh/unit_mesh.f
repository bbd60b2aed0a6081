--timescale 1ns/1ps
+incdir+tests/unit/mesh
rtl/tnr_pkg.sv
tb/tnr_model_pkg.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/tnr_sram_256x64.sv
rtl/tnr_sram_256x128.sv
rtl/tnr_clock_gate.sv
rtl/tnr_mesh_mul.sv
rtl/tnr_div_pipe.sv
rtl/tnr_feat_in.sv
rtl/tnr_feat_accum.sv
rtl/tnr_mesh_solver.sv
rtl/tnr_homography.sv
rtl/tnr_xform_buf.sv
tests/unit/mesh/tb_mesh.sv
tests/unit/mesh/tb_feat_in.sv
tests/unit/mesh/tb_xform_buf.sv
tests/unit/mesh/tb_unit_mesh.sv
