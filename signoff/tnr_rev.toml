# the cells that the ECO removed, moved or renamed, and its new flip-flops, as make
# eco-moves lists them from the DEFs
include = ["signoff/tnr.limits.toml", "build/eco/rev/frozen_except.toml"]
design = "build/eco/rev/design.json"
# reading the whole RTL for the netlist checks takes yosys over 15 minutes and 18 GB
patience = 3

# both ECOs on the routed base: the netlist is the synthesized revision, the layout is the
# base database with the changed logic of ECO 1 and then of ECO 2 copied in
[files]
synth = "build/eco/rev/synth/tnr.v"
def = "build/eco/rev/final/tnr.def"
gds = "build/eco/rev/final/tnr.gds"

[frozen]
start = "build/flow/final/tnr.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a functional ECO on the signed-off base: new cells are placed around locked ones, the few that were resized may have moved, removed logic and renamed registers leave their names, the new flip-flops join existing clock leaves, where the clock tree counts them as added sinks, and the supply straps on M8 and M9 stay"

# at most 1% of the base's cells move, fill cells apart (149,547 in the base of commit 6fb4be6)
[[goal]]
figure = "cells_moved"
max = 1495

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
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, and the ECO's new flip-flops join those chains"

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
from = ["u_ring_node.cfg", "u_ring_node.blend_limit"]
to = ["u_cfg_snap.cfg_copy"]
modes = ["func"]
reason = "ring registers, BLEND_LIMIT's own register among them, are frozen from the snapshot acknowledge until the request drops, and the core copies them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_snap.status_hold"]
to = ["u_cfg_snap.ring_status"]
modes = ["func"]
reason = "the status word is held from the status request until its acknowledge, and the ring side loads it only on the synchronized request"
