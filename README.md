# Raiatea-TNR

Raiatea-TNR is a mesh-warp temporal noise reducer for a phone camera ISP.
For every frame it solves a 25 x 17 motion mesh from matched features,
turns each of its 384 cells into a projective transform, warps the previous
output frame onto the current one through a 16-bank tile cache, and blends
each sample with its warped predecessor. It is one flat ASAP7 block, `tnr`,
at 1.5 GHz, with 28 SRAM macros and one warp lane (`LANES` = 1).

![routed layout](doc/layout.png)

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings
and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), the model checking of the
tile cache is in [doc/model_checking.rst](doc/model_checking.rst), and the
project's own checks are in [doc/verification.rst](doc/verification.rst)
and [doc/layout_checks.rst](doc/layout_checks.rst). Run records are in
[runs/](runs/).

## Status

The design is not signed off. The RTL is frozen at commit 58841d6.
`make signoff` has run in full from a clean checkout of commit df54940
(runs/signoff_release.rst): sign-off passed 26 checks in both modes at
every corner, including the bench, gate-level simulation of the final
netlist, equivalence, crossings, power, static IR drop, DRC, LVS, clocks and
electrical; setup at the slow corner misses by 19.6 ps (listed as pending);
the rtl check could not run (out of memory beside other runs); and every
own script passed. That run recorded runs/signoff.csv.

Since then synthesis aims for speed and the flow adds useful skew after the
clock tree and on the routed design (runs/useful_skew.rst). The flow's own
figure for that layout is -20.8 ps at the slow corner (TNS -142 ps, against
-1,344 ps before); no whole sign-off has run on it yet.
Sign-off figures below come from the whole run of commit df54940; flow
figures marked 97c00ff come from `make final` at commit 97c00ff.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 666.7 ps, slack not negative in every mode and corner | setup -19.6 ps (91 of 72,702 ends, TNS -804 ps) at SS in `func`; hold +8.7 ps at FF; flow at 97c00ff: setup -20.8 ps, TNS -142 ps | `make signoff` at df54940 (runs/signoff_release.rst); runs/useful_skew.rst |
| trial target, placed | worst slack no lower than -33 ps | -27.7 ps (TNS -1,111 ps) | `make place` at ac14873, runs/lanes1_placement.rst |
| port registers | clocked within 33.3 ps of the mean | sign-off clocks pass (16 of 16) at df54940; flow at 97c00ff: -10.6 to +25.3 ps | runs/signoff_release.rst, runs/useful_skew.rst |
| throughput, 1024 x 32 rotated 2 degrees | 0.5 samples per lane and cycle | 0.9153 | bench `test=workload`, commit 19a0e41 |
| 7680 x 32 frame | (R2) | 0.8934 samples per lane and cycle | bench `test=wide`, commit 19a0e41 |
| 512 x 4320 frame | (R14) | 0.9313 samples per lane and cycle | `tests/tall/run.sh`, commit 19a0e41 |
| latency of a conflict-free hit | at most 22 cycles | at most 22 cycles after a frame's first beats | bench `test=latency`, commit 19a0e41 |
| mesh pipeline, 512 features, 16 sweeps | within 12,288 cycles | 11,937 cycles | `tests/unit/mesh/run.sh` |
| size | about 82,000 placed cells (ceiling 164,000) | 108,260 synthesized (33,918 registers) at LANES = 1 and 138,090 standard cells routed at df54940; 106,315 synthesized and 136,760 routed since synthesis aims for speed (97c00ff); 142,314 synthesized at LANES = 2 and 319,867 at LANES = 4 | sign-off `size`, `make check-cells`, runs/lanes1_placement.rst |
| outline | 2:1 at 56% utilization of the free core | core 355.32 x 178.20 um, die 357.48 x 180.36 um (64,475 um2), fixed at RTL freeze; 55.7% at df54940, 55.3% since 97c00ff | `make floorplan`, specification (RTL freeze) |
| SLVT share | at most 32% of cells | 29.3% of routed standard cells | `make check-cells` in `make signoff` at df54940 |
| idle power | at most 15% of the workload's | 6.2% (3.9 of 62.7 mW in standard cells, typical corner, SAIF of the workload's windows on the routed netlist) | `make check-idle-power` in `make signoff` at df54940 |
| routing | M1 to M7 signals, M8 and M9 power, no overflow or DRC | 0 router violations, overflow 0 or 1 edge at global route, sign-off routing, drc (137 windows, stock markers only), lvs and grid pass | runs/routing.rst, runs/signoff_full.rst |
| static IR drop, power | at most 3% drop | sign-off `ir` and `power` pass; 224.5 mW at the typical corner with the workload's activity | runs/signoff_release.rst |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs (25 s); lines 97.5%, branches 94.1%; 27 of 30 and 19 of 20 | `make ci`, doc/verification.rst |
| equivalence | routed netlist equal to the RTL | proved (58 s at 140,049 cells); sign-off `equiv` passes | `make equivalence`, tools/README.rst |
| clock tree | root gates at the entry, SRAMs on the register tree | insertion 361 to 399 ps and skew 37.7 ps over 33,341 flip-flops of `clk` at SS (30.1 ps at FF); SRAM pins 364 to 385 ps; worst clock slew 76.7 ps | `make check-clock-tree` in `make signoff` at df54940, before useful skew |
| scan | 16 chains, shift through every chain | all 16 chains shift (2,222 to 2,223 flip-flops in chains 0 to 14, 577 in chain 15) | `make check-scan` |
| reset | no control output unknown after reset | 14 of 14 outputs known | `make check-xprop` |

## Closed and open

Closed: the RTL of every unit with all 28 macros (frozen at commit 58841d6),
the bit-exact reference model, the self-checking testbench with twelve
sign-off runs, the unit benches, the Murphi models of the tile-cache
protocol and the arbitration pipeline, the specification, interface and
review documents, the constraints of both modes, and the flow from
synthesis through clock tree, routing, routed repair, fill and GDS, with
scan, clock gates, the SRAM clocks on the register tree and useful skew. A
whole `make signoff` from a clean checkout has run (commit df54940). CI runs the flow
at full size through detailed routing, the equivalence proof of the routed
netlist, coverage and mutants. The own checks (floorplan, layout, cells and
SLVT share, idle power, clock tree, scan shift, reset) each fail on a
planted fault and run in `make signoff`.

The design is one flat level, so no flat timing across a hierarchy is
needed.

Open, each listed in [signoff/pending](signoff/pending) or below:

- Setup at the slow corner misses by 19.6 ps (91 ends) in the whole run of
  commit df54940. Synthesis for speed and useful skew (runs/useful_skew.rst)
  left the flow at -20.8 ps on three structures that need the RTL: the
  transform SRAM address (a divide by three before the macro), the burst
  count behind `m_axi_rvalid` after its input budget, and the position map's
  over-range flags. One layout of that flow (six threads) passed setup at
  sign-off by 5.4 ps; the committed one, on eight threads, has not been
  judged. Three attempts so far: SRAM clocks in the tree
  (runs/sram_clocks.rst), the synthesis goal, and useful skew.
- The rtl check has not run to an answer: in the whole run its yosys was
  killed for memory while other runs shared the machine, and the fallback
  reader does not parse `rtl/tnr_div_pipe.sv`. It needs a run alone.
- No whole sign-off has run on the layout of the flow since commit 85122c4,
  so its hold in shift, clocks, electrical and clock tree figures there are
  the flow's own or not measured; the record check compares the next whole run with runs/signoff.csv.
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
every check of the project's own, and fails if any of them failed.
