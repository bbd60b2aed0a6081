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
from = ["u_ring_node.cfg"]
to = ["u_cfg_snap.cfg_copy"]
modes = ["func"]
reason = "ring registers are frozen from the snapshot acknowledge until the request drops, and the core copies them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_snap.status_hold"]
to = ["u_cfg_snap.ring_status"]
modes = ["func"]
reason = "the status word is held from the status request until its acknowledge, and the ring side loads it only on the synchronized request"
