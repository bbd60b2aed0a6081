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
routing and the full sign-off have not been run. Layout figures come from
commit a8b647b (runs/runs.csv row map_inputs_registered) unless a row says
otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 666.7 ps (trial target: placed worst slack no lower than -33 ps) | worst slack -49.0 ps, TNS -10,299 ps after placement (ideal clocks, scan flops, clock gates, 5% OCV, 20 ps setup uncertainty); -29.5 ps on commit 9e9fc00 before the late functional fixes | `make place`, runs/late_rtl_placement.rst |
| throughput, 1024 x 32 rotated 2 degrees | 0.5 samples per lane and cycle | 0.6450 (commit ac69338) | bench `test=workload` |
| 7680 x 32 frame | (R2) | 0.6662 samples per lane and cycle (commit ac69338) | bench `test=wide` |
| 512 x 4320 frame | (R14) | 0.6666 samples per lane and cycle (commit b1e267b) | `tests/tall/run.sh` |
| latency of a conflict-free hit | at most 22 cycles | at most 21 cycles after a frame's first beats | bench `test=latency` |
| mesh pipeline, 512 features, 16 sweeps | within 12,288 cycles | 11,937 cycles | `tests/unit/mesh/run.sh` |
| size | about 82,000 placed cells | 159,709 placed cells (142,314 synthesized) at LANES = 2; 319,867 synthesized at LANES = 4 | `make place`, runs/rtl_first_synthesis.rst |
| outline | 2:1 at 56% utilization of the free core | 382.6 x 193.3 um core (55.1%), provisional until RTL freeze | `make floorplan` |
| SLVT share | at most 32% of cells | 21.1% after placement | `make check-floorplan` |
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
- Placed timing misses its -33 ps trial target on the final RTL (-49.0
  ps); it met it (-29.5 ps) before the late functional fixes. Synthesis
  estimates a 215 ps miss inside the position map and then gives up slack
  everywhere (runs/late_rtl_placement.rst).
- The mutant draw over all modules catches 25 of 30, one short of its bar
  (signoff/pending).
- Clock tree, routing, equivalence checking, gate-level simulation, coverage,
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
