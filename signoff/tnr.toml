include = "signoff/tnr.limits.toml"
design = "design.json"
# reading the whole RTL for the netlist checks takes yosys over 15 minutes and 18 GB
patience = 3

[files]
synth = "build/flow/synth/tnr.v"
def = "build/flow/final/tnr.def"
gds = "build/flow/final/tnr.gds"

[[mode]]
name = "func"
sdc = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen*"]
reason = "every read burst is one line row of two beats, so ARLEN is 1 by the interface's definition"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_snap.snap_req", "u_cfg_snap.snap_ack", "u_cfg_snap.status_req", "u_cfg_snap.status_ack"]
modes = ["func"]
reason = "four-phase request and acknowledge of the configuration snapshot and the status copy, each through a two-stage tnr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.regs"]
to = ["u_cfg_snap.cfg_copy"]
modes = ["func"]
reason = "ring registers are frozen from the snapshot acknowledge until the request drops, and the core copies them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_snap.status_hold"]
to = ["u_cfg_snap.ring_status"]
modes = ["func"]
reason = "the status word is held from the status request until its acknowledge, and the ring side loads it only on the synchronized request"

[[retimed]]
registers = ["u_cache_ctrl.u_coeff.*", "u_cache_ctrl.u_lookup.*", "u_cache_ctrl.u_box_fifo.*", "u_cache_ctrl.state*", "u_cache_ctrl.clearing", "u_xform_buf.*", "g_lane*.u_warp_lane.xf_*", "g_lane*.u_warp_lane.u_map.s5_x*", "g_lane*.u_warp_lane.u_map.s5_y*"]
reason = "synthesis joins registers that are equal or complementary from reset on and may build a next state from what holds in every state reachable from reset (such as a FIFO's count beside its two neighbours); in the rtl check of the whole run of commit e611b9c these 1,168 registers differed from the RTL from the check's matching start states (806) or found no partner (362), while all 133 outputs and 2,612 macro inputs were proved equal; the routed netlist is proved equal to the RTL at its outputs from reset (make equivalence, registers not paired) and passes the bench on the final netlist (gatesim)"
