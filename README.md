# Raiatea-TNR

Raiatea-TNR is a mesh-warp temporal noise reducer for a phone camera ISP.
For every frame it solves a 25 x 17 motion mesh from matched features,
turns each of its 384 cells into a projective transform, warps the previous
output frame onto the current one through a 16-bank tile cache, and blends
each sample with its warped predecessor. It is one flat ASAP7 block, `tnr`,
at 1.5 GHz, with 28 SRAM macros and one warp lane (`LANES` = 1).

![routed layout](doc/layout.png)

The routed layout of commit e02db2e, which the whole run of commit 8a2f916
rebuilt unchanged (`make pictures`); the congestion map
of its global route is doc/congestion.png.

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings
and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), the model checking of the
tile cache is in [doc/model_checking.rst](doc/model_checking.rst), and the
project's own checks are in [doc/verification.rst](doc/verification.rst)
and [doc/layout_checks.rst](doc/layout_checks.rst). Run records are in
[runs/](runs/).

## Status

The design is not signed off: sign-off's verdict is SIGNOFF OPEN, with
every check passed but the rtl check, which stands in signoff/pending as a
'tool:' row. The RTL was frozen at commit 58841d6 and changed once after
freeze, at commit e611b9c, for the three groups of slow-corner setup paths
that sign-off and the flow still missed (runs/rtl_after_freeze.rst).

`make signoff SIGNOFF_ARGS=--record` has run in full from a clean checkout
of commit 8a2f916, whose RTL, constraints and flow are those of commit
e02db2e (runs/signoff_whole_r2.rst): sign-off passed 27 checks in both
modes at every corner, among them the bench, coverage, mutants, gate-level
simulation of both netlists, equiv, crossings, power, static IR drop
(VDD 2.11%), electrical (worst slew 278 ps), DRC, LVS, clocks and every
timing item (setup +11.4 ps at SS, hold +9.1 ps at FF); every own script
passed; and the run wrote runs/signoff.csv. The rtl check, with the
registers that synthesis joins listed under `[[retimed]]`, stopped because
its random runs never moved what those registers feed: the warp lane only
runs on a configured frame with a solved mesh, which random inputs don't
reach. Without the list (whole run of commit e611b9c) it proved every
output equal and failed on those 1,168 registers. A second attempt,
synthesis naming array bits as the check's own reading of the RTL does and
no list (whole run of commit 78f13cd, stopped after the rtl check),
failed 5,839 next states and 96 macro inputs, so the netlist and layout of
8a2f916 stand (runs/rtl_array_names.rst). The project's
equivalence proof of the routed netlist against the RTL, at every output
from reset, stands in for it.

Sign-off figures below come from the whole run of commit 8a2f916 unless
they name another run; flow figures name their run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 666.7 ps, slack not negative in every mode and corner | setup +11.4 ps at SS (`u_feat_accum.far_v` to `op_weight_y`), +101.9 ps at TT, +143.8 ps at FF; hold +9.1 ps at FF, +14.6 ps at TT, +22.8 ps at SS; shift mode met | whole `make signoff` at 8a2f916 (runs/signoff_whole_r2.rst) |
| trial target, placed | worst slack no lower than -33 ps | -27.7 ps (TNS -1,111 ps) | `make place` at ac14873, runs/lanes1_placement.rst |
| port registers | clocked within 33.3 ps of the mean | 24.0 ps at most (sign-off clocks, 16 of 16) | runs/signoff_whole_r2.rst |
| throughput, 1024 x 32 rotated 2 degrees | 0.5 samples per lane and cycle | 0.9153 | bench `test=workload`, commit 19a0e41 |
| 7680 x 32 frame | (R2) | 0.8934 samples per lane and cycle | bench `test=wide`, commit 19a0e41 |
| 512 x 4320 frame | (R14) | 0.9313 samples per lane and cycle | `tests/tall/run.sh`, commit 19a0e41 |
| latency of a conflict-free hit | at most 22 cycles | at most 22 cycles after a frame's first beats | bench `test=latency`, commit 19a0e41 |
| mesh pipeline, 512 features, 16 sweeps | within 12,288 cycles | 11,937 cycles | `tests/unit/mesh/run.sh` |
| size | about 82,000 placed cells (ceiling 164,000) | 106,965 synthesized (33,904 registers) at LANES = 1; 137,254 standard cells routed (run of 8a2f916); 142,314 synthesized at LANES = 2 and 319,867 at LANES = 4 (earlier RTL) | sign-off `size`, `make check-cells`, runs/rtl_after_freeze.rst, runs/lanes1_placement.rst |
| outline | 2:1 at 56% utilization of the free core | core 355.32 x 178.20 um, die 357.48 x 180.36 um (64,475 um2), fixed at RTL freeze; the synthesized netlist with scan is 55.4% of the free core (run of 8a2f916) | `make check-floorplan`, specification (RTL freeze) |
| SLVT share | at most 32% of cells | 24.8% of 137,254 routed standard cells | `make check-cells` in the run of 8a2f916 |
| idle power | at most 15% of the workload's | 6.5% (4.1 of 63.1 mW in standard cells); typical corner, SAIF of the workload's windows on the routed netlist | `make check-idle-power` in the run of 8a2f916 |
| routing | M1 to M7 signals, M8 and M9 power, no overflow or DRC | 0 router violations and no overflow at global route (r2); sign-off routing, drc (0 violations on 137 windows, stock markers only), lvs and grid pass | runs/signoff_whole_r2.rst |
| static IR drop, power | at most 3% drop | VDD 2.11% (14.7 mV), VSS 1.65%; power 225.4 mW at the typical corner with the workload's activity | runs/signoff_whole_r2.rst |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs; lines 97.56%, branches 94.07%; 27 of 30 and 19 of 20 | whole run of 8a2f916, `make ci`, doc/verification.rst |
| equivalence | routed netlist equal to the RTL | proved at every output from reset (71 s); sign-off `equiv` passes; sign-off `rtl` open (a 'tool:' row, see Status) | `make equivalence` in the run of 8a2f916, tools/README.rst |
| clock tree | root gates at the entry, SRAMs on the register tree | at SS (run of 8a2f916): 33,327 flip-flops of `clk` at 358 to 462 ps (mean 374 ps, 103 ps of spread, most of it useful skew), SRAM pins 354 to 380 ps, worst clock-tree slew 64.6 ps; sign-off skew 96.0 ps | `make check-clock-tree`, runs/useful_skew.rst |
| scan | 16 chains, shift through every chain | all 16 chains shift on the final netlist (2,221 to 2,222 flip-flops in chains 0 to 14, 577 in chain 15) | `make check-scan` in the run of 8a2f916 |
| reset | no control output unknown after reset | 14 of 14 outputs known | `make check-xprop` in the run of 8a2f916 |

## Closed and open

Closed: the RTL of every unit with all 28 macros (frozen at commit 58841d6,
changed after freeze at e611b9c for setup),
the bit-exact reference model, the self-checking testbench with twelve
sign-off runs, the unit benches, the Murphi models of the tile-cache
protocol and the arbitration pipeline, the specification, interface and
review documents, the constraints of both modes, and the flow from
synthesis through clock tree, routing, routed repair, fill and GDS, with
scan, clock gates, the SRAM clocks on the register tree and useful skew. A
whole `make signoff` from a clean checkout has run three times to its end
(commits df54940, e611b9c and 8a2f916); the last passed every check but rtl, with
setup and hold met in every mode and corner. CI runs the flow
at full size through detailed routing, the equivalence proof of the routed
netlist, coverage and mutants. The own checks (floorplan, layout, cells and
SLVT share, idle power, clock tree, scan shift, reset) each fail on a
planted fault and run in `make signoff`.

The design is one flat level, so no flat timing across a hierarchy is
needed.

Open, each listed in [signoff/pending](signoff/pending) or below:

- The rtl check, as a 'tool:' row: with the registers that synthesis joins
  or re-derives listed under `[[retimed]]`, the check rests what they feed
  on random runs, which never start a frame of this design, so it stops
  with nothing moved (whole run of commit 8a2f916; `make
  probe-random-inputs` shows the lane's map stage never loading in eight
  seeds of 20,000 random cycles from reset); without the list it
  proved every output and failed on those 1,168 registers, which it
  compares from start states that need not be reachable (commit e611b9c).
  Naming array bits as the check's reading of the RTL does, with no list,
  failed 5,839 next states and 96 macro inputs, where the two readings
  join and name rows of arrays such as `term_line` differently (whole run
  of commit 78f13cd, runs/rtl_array_names.rst).
  The own equivalence proof (`make equivalence`) stands in: the routed
  netlist is equal to the RTL at every output from reset, and the bench
  passes on both netlists in sign-off's gatesim.
- The RTL was changed after freeze (commit e611b9c), with its reasons in
  the specification (RTL freeze) and runs/rtl_after_freeze.rst.
- Four mutants survive with no functional test that can see them
  (doc/verification.rst).
- LANES is 1, below the 2 to 5 range, because sign-off fits about 110,000
  synthesized cells on this host; one lane carries 4K60, not the planned
  8K60. The block is still about 1.3 times its planned cells (exact
  per-sample maps, exact dividers, flip-flop tags). At one lane the walker
  leads by at most 128 samples, and at two lanes the nine-stage map makes
  the first beats after a frame start one cycle over the latency bound.
- The identity mesh is off by up to 239/32 sample at 7680 wide, because the
  cell reciprocals and cell sizes are rounded independently
  (specification, Known limits).
- Figures that touch the SRAMs rest on their typical-only timing views and
  are estimates.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every result, and the tools named in [tools/README.rst](tools/README.rst)
for synthesis, placement and routing, simulation and equivalence. Verilator,
OpenROAD and KLayout are used as installed; `make -C model model` needs
rumur, which it installs.

## Test command

    make ci

runs the unit benches, then `signoff run signoff/tnr.toml --only
lock,design,bench,coverage,mutants` beside the flow at full size through
detailed routing, with the early sign-off on the placed layout, the
floorplan and layout checks and their fault cases, the equivalence proof of
the routed netlist and its fault case, and the reset and scan simulations.
`.ci/run` calls it.

    make signoff

builds the final layout and its views, runs the whole sign-off and then
every check of the project's own, and fails if any of them failed. It took
4 h 21 min at `SIGNOFF_JOBS=3` (commit 8a2f916, 3 h 57 min at e611b9c), and
the whole make reached 45.4 GB resident (sign-off's own process about
40 GB) while the rtl check ran: on the 47 GB host it ran with 40 GB
of swap added, after an earlier run's rtl check had been killed for memory.
