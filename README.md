# Raiatea-TNR

Raiatea-TNR is a mesh-warp temporal noise reducer for a phone camera ISP.
For every frame it solves a 25 x 17 motion mesh from matched features,
turns each of its 384 cells into a projective transform, warps the previous
output frame onto the current one through a 16-bank tile cache, and blends
each sample with its warped predecessor. It is one flat ASAP7 block, `tnr`,
at 1.5 GHz, with 28 SRAM macros and one warp lane (`LANES` = 1).

![routed layout](doc/layout.png)

The routed layout of commit e02db2e (`make pictures`); the congestion map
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

The design is not signed off. The RTL was frozen at commit 58841d6 and
changed once after freeze, at commit e611b9c, for the three groups of
slow-corner setup paths that sign-off and the flow still missed
(runs/rtl_after_freeze.rst).

`make signoff` has run in full from a clean checkout of commit e611b9c
(runs/signoff_after_freeze.rst): sign-off passed 24 checks in both modes at
every corner, including the bench, coverage, mutants, gate-level simulation
of both netlists, equivalence, crossings, power, DRC, LVS, clocks and every
timing item (setup +5.5 ps at SS, hold +8.0 ps at FF); it failed on static
IR drop (VDD 3.02% against 3%) and on one scan-enable pin's slew (327.7 ps
against 320 ps); its rtl check ran to an answer for the first time and
failed on 1,168 of 29,658 registers that synthesis joins or re-derives,
while all outputs were proved equal; and every own script passed, the
equivalence proof of the routed netlist against the RTL included. That run
recorded runs/signoff.csv.

Commit e02db2e mends both failures in the flow (M7 straps every 10.8 um;
scan_en loads that placement took far from their leaf join a nearer leaf).
A partial sign-off of its layout (every layout, timing and netlist check
but gatesim and rtl) passed 20 of its 22 checks: static IR drop 2.11% on
VDD, electrical (worst slew 278 ps), setup +11.4 ps at SS and hold +9.1 ps
at FF, clocks, DRC, LVS and equivalence with the synthesized netlist. Its
slack check failed only on the pending row for setup, removed since, and
its goals check could not be judged without the bench, which that run left
out. Every own script passed on that layout. The registers that the rtl
check named are listed under `[[retimed]]` since; no rtl check with that
list has run to an answer yet (it takes over an hour and most of the
machine's memory).

Sign-off figures below come from the whole run of commit e611b9c unless
they name the partial run of commit e02db2e; flow figures name their run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 666.7 ps, slack not negative in every mode and corner | whole run at e611b9c: setup +5.5 ps at SS (`m_axi_arready` to a clock gate), hold +8.0 ps at FF, every mode and corner met; partial run at e02db2e: setup +11.4 ps at SS, hold +9.1 ps at FF | `make signoff` at e611b9c, partial sign-off at e02db2e (runs/signoff_after_freeze.rst) |
| trial target, placed | worst slack no lower than -33 ps | -27.7 ps (TNS -1,111 ps) | `make place` at ac14873, runs/lanes1_placement.rst |
| port registers | clocked within 33.3 ps of the mean | 28.6 ps at most (sign-off clocks, 16 of 16, e611b9c); 24.0 ps at most at e02db2e (partial run, clocks 16 of 16) | runs/signoff_after_freeze.rst |
| throughput, 1024 x 32 rotated 2 degrees | 0.5 samples per lane and cycle | 0.9153 | bench `test=workload`, commit 19a0e41 |
| 7680 x 32 frame | (R2) | 0.8934 samples per lane and cycle | bench `test=wide`, commit 19a0e41 |
| 512 x 4320 frame | (R14) | 0.9313 samples per lane and cycle | `tests/tall/run.sh`, commit 19a0e41 |
| latency of a conflict-free hit | at most 22 cycles | at most 22 cycles after a frame's first beats | bench `test=latency`, commit 19a0e41 |
| mesh pipeline, 512 features, 16 sweeps | within 12,288 cycles | 11,937 cycles | `tests/unit/mesh/run.sh` |
| size | about 82,000 placed cells (ceiling 164,000) | 106,965 synthesized (33,904 registers) at LANES = 1; 136,415 standard cells routed at e611b9c and 137,254 at e02db2e; 142,314 synthesized at LANES = 2 and 319,867 at LANES = 4 (earlier RTL) | sign-off `size`, `make check-cells`, runs/rtl_after_freeze.rst, runs/lanes1_placement.rst |
| outline | 2:1 at 56% utilization of the free core | core 355.32 x 178.20 um, die 357.48 x 180.36 um (64,475 um2), fixed at RTL freeze; the netlist of e611b9c with scan is 55.4% of the free core | `make check-floorplan`, specification (RTL freeze) |
| SLVT share | at most 32% of cells | 27.6% of routed standard cells at e611b9c, 24.8% at e02db2e | `make check-cells` |
| idle power | at most 15% of the workload's | 5.9% at e611b9c (3.7 of 61.9 mW in standard cells), 6.5% at e02db2e (4.1 of 63.1 mW); typical corner, SAIF of the workload's windows on the routed netlist | `make check-idle-power` |
| routing | M1 to M7 signals, M8 and M9 power, no overflow or DRC | 0 router violations and no overflow at global route (r1, r2); sign-off routing, drc (137 windows, stock markers only), lvs and grid pass at e611b9c; the same checks pass at e02db2e (partial run) | runs/signoff_after_freeze.rst |
| static IR drop, power | at most 3% drop | whole run at e611b9c: VDD 3.02% (fail), VSS 2.11%; partial run at e02db2e: VDD 2.11%, VSS 1.65% (pass); power 224.5 mW at the typical corner with the workload's activity (e611b9c) | runs/signoff_after_freeze.rst |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs; lines 97.56%, branches 94.07%; 27 of 30 and 19 of 20 (whole run at e611b9c) | `make signoff`, `make ci`, doc/verification.rst |
| equivalence | routed netlist equal to the RTL | proved at e611b9c (63 s) and e02db2e (69 s); sign-off `equiv` passes; sign-off `rtl` open (see below) | `make equivalence`, tools/README.rst |
| clock tree | root gates at the entry, SRAMs on the register tree | at e02db2e, SS: 33,327 flip-flops of `clk` at 358 to 462 ps (mean 374 ps, 103 ps of spread, most of it useful skew), SRAM pins 354 to 380 ps, worst clock-tree slew 64.6 ps; sign-off skew 94.6 ps at e611b9c | `make check-clock-tree`, runs/useful_skew.rst |
| scan | 16 chains, shift through every chain | all 16 chains shift (2,221 to 2,222 flip-flops in chains 0 to 14, 577 in chain 15) at e611b9c and e02db2e | `make check-scan` |
| reset | no control output unknown after reset | 14 of 14 outputs known (e02db2e) | `make check-xprop` |

## Closed and open

Closed: the RTL of every unit with all 28 macros (frozen at commit 58841d6,
changed after freeze at e611b9c for setup),
the bit-exact reference model, the self-checking testbench with twelve
sign-off runs, the unit benches, the Murphi models of the tile-cache
protocol and the arbitration pipeline, the specification, interface and
review documents, the constraints of both modes, and the flow from
synthesis through clock tree, routing, routed repair, fill and GDS, with
scan, clock gates, the SRAM clocks on the register tree and useful skew. A
whole `make signoff` from a clean checkout has run (commits df54940 and
e611b9c), and setup and hold are met in every mode and corner at sign-off
since e611b9c. CI runs the flow
at full size through detailed routing, the equivalence proof of the routed
netlist, coverage and mutants. The own checks (floorplan, layout, cells and
SLVT share, idle power, clock tree, scan shift, reset) each fail on a
planted fault and run in `make signoff`.

The design is one flat level, so no flat timing across a hierarchy is
needed.

Open, each listed in [signoff/pending](signoff/pending) or below:

- The rtl check: in the whole run of commit e611b9c it proved the ports,
  every output, the registers' clocks and resets and every macro input
  equal to the RTL, and failed on 1,168 of 29,658 registers in the cache
  controller's lookup and FIFOs, the transform buffer and the lane's
  transform request, which synthesis joins with registers equal from reset
  on or re-derives. The own equivalence proof shows the routed netlist
  equal to the RTL at its outputs from reset, and the bench passes on the
  final netlist. These registers are listed under `[[retimed]]` since,
  with that reason; no rtl check with that list has run to an answer.
- No whole sign-off has run on the layout of commit e02db2e; its checks
  that depend on the layout ran in the partial run, while gate-level
  simulation, mutants and coverage last ran on commit e611b9c, whose RTL
  and synthesis are the same. The record check compares the next whole run
  with runs/signoff.csv (written by the run of e611b9c).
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
3 h 57 min at `SIGNOFF_JOBS=3` (commit e611b9c), and sign-off's own process
reached 42.9 GB while its rtl check ran: on the 47 GB host it ran with 40 GB
of swap added, after an earlier run's rtl check had been killed for memory.
