# Raiatea-TNR

Raiatea-TNR is a mesh-warp temporal noise reducer for a phone camera ISP.
For every frame it solves a 25 x 17 motion mesh from matched features,
turns each of its 384 cells into a projective transform, warps the previous
output frame onto the current one through a 16-bank tile cache, and blends
each sample with its warped predecessor. It is one flat ASAP7 block, `tnr`,
at 1.5 GHz, with 28 SRAM macros and two warp lanes (`LANES` = 2).

![placed layout](doc/layout.png)

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings
and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), and the model checking of the
tile cache is in [doc/model_checking.rst](doc/model_checking.rst). Run records
are in [runs/](runs/).

## Targets and results

The design is not signed off. Layout has reached placement; clock tree,
routing and the full sign-off have not been run. Figures come from commit
bf31947 (the CI flow run of that commit) unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 666.7 ps | worst slack -29.5 ps, TNS -1,436 ps after placement (ideal clocks, scan flops, clock gates, 5% OCV, 20 ps setup uncertainty) | `make place`, runs/runs.csv row reach_flow_ci_8_cores |
| throughput, 1024 x 32 rotated 2 degrees | 0.5 samples per lane and cycle | 0.6450 (commit ac69338) | bench `test=workload` |
| 7680 x 32 frame | (R2) | 0.6662 samples per lane and cycle (commit ac69338) | bench `test=wide` |
| 512 x 4320 frame | (R14) | 0.6666 samples per lane and cycle (commit b1e267b) | `tests/tall/run.sh` |
| latency of a conflict-free hit | at most 22 cycles | at most 21 cycles after a frame's first beats | bench `test=latency` |
| mesh pipeline, 512 features, 16 sweeps | within 12,288 cycles | 11,937 cycles | `tests/unit/mesh/run.sh` |
| size | about 82,000 placed cells | 155,920 placed cells (140,267 synthesized) | `make place` |
| outline | 2:1 at 56% utilization of the free core | 380.1 x 191.2 um core, provisional until RTL freeze | `make floorplan` |
| SLVT share | at most 32% of cells | 21.0% after placement | `make check-floorplan` |
| ring clock, scan shift, port budgets, modes | locked limits | constraints written; sign-off early run passes in both modes | `make early` |
| bench | every run passes | 12 of 12 runs pass (commit ac69338) | `tests/bench/run.sh all` |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%) over all modules, control draw passed (commit 3311ce5) | `signoff run --only mutants` |
| static IR drop, idle power, hold, routing, DRC, LVS | locked limits | not run yet | |

## Closed and open

Closed: the RTL of every unit with all 28 macros, the bit-exact reference
model, the self-checking testbench with eleven sign-off runs, the unit
benches, the Murphi models of the tile-cache protocol and the arbitration
pipeline, the specification, interface and review documents, the
constraints of both modes, and the flow through placement on the designed
floorplan with scan and clock gates.

Open, each listed in [signoff/pending](signoff/pending) or below:

- The block is about twice its planned size at two lanes (and four times
  at four). The exact per-sample position map in every lane and in the
  walker, the exact dividers of the mesh units and the 512 flip-flop tags
  account for most of it. At two lanes the block carries 1.0 sample per
  cycle, which is 8K30 rather than the planned 8K60.
- The identity mesh is off by up to 239/32 sample at 7680 wide, because the
  cell reciprocals and cell sizes are rounded independently
  (specification, Known limits).
- Placed timing meets its -33 ps trial target with little margin; the
  remaining failing endpoints lie in the position map.
- Clock tree, routing, eqcheck, gate-level simulation, coverage, mutants,
  power, IR drop and the full sign-off have not been run.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every result, and the tools named in [tools/README.rst](tools/README.rst)
for synthesis, placement and routing, simulation and equivalence. Verilator,
OpenROAD and KLayout are used as installed; `make -C model model` needs
rumur, which it installs.

## Test command

    make ci

runs the unit benches, `signoff run signoff/tnr.toml --only
lock,design,bench,mutants`, the flow at full size through placement, the early
sign-off on the placed layout and the floorplan check with its fault
cases. `.ci/run` calls it.
