# Raiatea-TNR

Raiatea-TNR is a mesh-warp temporal noise reducer for a phone camera ISP.
For every frame it solves a 25 x 17 motion mesh from matched features,
turns each of its 384 cells into a projective transform, warps the previous
output frame onto the current one through a 16-bank tile cache, and blends
each sample with its warped predecessor. It is one flat ASAP7 block, `tnr`,
at 1.5 GHz, with 28 SRAM macros and one warp lane (`LANES` = 1).

![placement by unit](doc/placement.png)

The final layout of commit 5c2dfe7 from its whole run, the same layout that the release run of 16c3689 read
(runs/signoff_whole_r5.rst), with the standard cells coloured by unit, the
SRAM groups named and the pins drawn at their edges. Cells whose names lost
their hierarchy in synthesis are given the unit of their nearest named
neighbours through the nets, and doc/placement.txt counts the cells of each
class. The routed layout of the same run is doc/routed.png and the
congestion map of its global route is doc/congestion.png. `make pictures`
draws all three from a flow build.

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings
and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), the model checking of the
tile cache is in [doc/model_checking.rst](doc/model_checking.rst), and the
project's own checks are in [doc/verification.rst](doc/verification.rst)
and [doc/layout_checks.rst](doc/layout_checks.rst). What the chip needs to
place, connect, time and power the block, with the hand-off views, is in
[doc/integration.rst](doc/integration.rst) (a draft). Run records are in
[runs/](runs/).

## Status

The base is signed off with the release bars. The whole `make signoff-tnr
SIGNOFF_ARGS=--release` of commit 16c3689 on a clean clone ended in
SIGNOFF PASS (29 checks passed, the release flag set, every figure within
its bound of the record) and every check of the project's own passed
(runs/signoff_release_r6.rst): setup +10.2 ps at SS, hold +9.4 ps at FF,
IR 2.50%, 225.0 mW, idle power 5.3%, DRC 0, LVS, equiv, rtl, gate-level
simulation of both netlists with the bench's newest cases, coverage and
mutants (29 of 30, 19 of 20). The 46 committed files that run read are
byte for byte the same at every later commit, so it stands as the base's
half of release 1.0 until one of them changes. signoff/pending is empty.

Revision 1 (both ECOs) is closed in the flow but not yet signed off: see
the open list below.

The RTL was frozen at commit 58841d6 and changed after freeze three times,
each with its reason in the specification (RTL freeze): at e611b9c for
slow-corner setup paths, at 77cffad for the rtl check's register names, and
at e1afe19 for the number formats of the cell grid, after which an identity
mesh maps every sample of every allowed frame size onto itself
(runs/identity_mesh_formats.rst). The netlist is frozen at the RTL,
constraints and flow of commit e1afe19 (specification, Netlist freeze): its
base database, build/flow/orfs/results/asap7/tnr/base/6_final.odb from
`make final`, rebuilt identically in a clean clone (`make compare-builds`).

Sign-off figures below come from the whole release run of commit 16c3689
unless they name another run; flow figures name their run. That run read
the same layout as the whole run of commit 5c2dfe7 and gave the same
figures, bar the mutants.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 666.7 ps, slack not negative in every mode and corner | setup +10.2 ps at SS (`u_vertex_1` read data to `u_feat_accum.sum_x[37]`), +103.1 ps at TT, +149.7 ps at FF; hold +9.4 ps at FF, +15.0 ps at TT, +24.1 ps at SS; shift mode met | release run of 16c3689 (runs/signoff_release_r6.rst) |
| trial target, placed | worst slack no lower than -33 ps | -0.26 ps (TNS -0.26 ps) on the RTL of e1afe19; -27.7 ps at ac14873 | `make place` (runs/identity_mesh_formats.rst, runs/lanes1_placement.rst) |
| port registers | clocked within 33.3 ps of the mean | 32.7 ps at most (`s_axis_feat_tready` at SS) | release run of 16c3689 (runs/signoff_release_r6.rst) |
| throughput, 1024 x 32 rotated 2 degrees | 0.5 samples per lane and cycle | 0.9153 | bench `test=workload`, release run of 16c3689 (runs/signoff_release_r6.rst) |
| 7680 x 32 frame | (R2) | 0.8875 samples per lane and cycle (0.8934 in the formats before e1afe19) | bench `test=wide`, release run of 16c3689 (runs/signoff_release_r6.rst) |
| 512 x 4320 frame | (R14) | 0.9313 samples per lane and cycle | `tests/tall/run.sh`, commit 19a0e41 |
| latency of a conflict-free hit | at most 22 cycles | at most 22 cycles after a frame's first beats | bench `test=latency` |
| mesh pipeline, 512 features, 16 sweeps | within 12,288 cycles | 11,937 cycles | `tests/unit/mesh/run.sh` |
| identity mesh | every sample within 1/8 sample of itself | all 12,512,448 luma and chroma positions of every allowed size exactly on their sample (586/32 at worst in the formats of 77cffad); a static scene blends every sample in place | `make check-identity-sweep`, bench `test=dense`, doc/verification.rst |
| size | about 82,000 placed cells (ceiling 164,000) | 110,243 synthesized (34,165 registers) at LANES = 1; 139,450 standard cells routed; 142,314 synthesized at LANES = 2 and 319,867 at LANES = 4 (earlier RTL) | sign-off `size` and `make check-cells`, release run of 16c3689 (runs/signoff_release_r6.rst) |
| outline | 2:1 at 56% utilization of the free core; die area at most 64,476 um2 | core 355.32 x 178.20 um, die 357.48 x 180.36 um (64,475 um2), fixed at RTL freeze; the synthesized netlist with scan is 56.4% of the free core, 59.6% placed | `make check-floorplan`, sign-off goals, release run of 16c3689 (runs/signoff_release_r6.rst) |
| SLVT share | at most 32% of cells | 18.7% of 139,450 routed standard cells | `make check-cells`, release run of 16c3689 (runs/signoff_release_r6.rst) |
| idle power | at most 15% of the workload's | 5.3% (3.6 of 68.3 mW in standard cells); typical corner, SAIF of the workload's windows on the routed netlist | `make check-idle-power`, release run of 16c3689 (runs/signoff_release_r6.rst) |
| routing | M1 to M7 signals, M8 and M9 power, no overflow or DRC | 0 router violations and no overflow; sign-off routing, drc (0 violations, stock markers only), lvs and grid pass | release run of 16c3689 (runs/signoff_release_r6.rst) |
| static IR drop, power | at most 3% drop | VDD 2.50% (17.5 mV), VSS 1.86%; power 225.0 mW at the typical corner with the workload's activity | release run of 16c3689 (runs/signoff_release_r6.rst) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs, gate-level simulation of both netlists 24 of 24; lines 97.95%, branches 94.51%; 29 of 30 and 19 of 20 | release run of 16c3689 (runs/signoff_release_r6.rst) |
| equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl` pass (268 of 105,233 rtl compare points rest on its random runs); own proof at every output from reset (43 s) | release run of 16c3689 (runs/signoff_release_r6.rst), `make equivalence` |
| clock tree | root gates at the entry, SRAMs on the register tree | at SS: 33,568 flip-flops of `clk` at 372 to 456 ps (mean 386 ps, 83 ps of spread, most of it useful skew), SRAM pins 359 to 390 ps; sign-off skew 78.0 ps, worst clock slew 25.6 ps at TT | `make check-clock-tree`, release run of 16c3689 (runs/signoff_release_r6.rst) |
| scan | 16 chains, shift through every chain | all 16 chains shift on the final netlist (2,237 to 2,238 flip-flops in chains 0 to 14, 597 in chain 15) | `make check-scan`, release run of 16c3689 (runs/signoff_release_r6.rst) |
| reset | no control output unknown after reset | 14 of 14 outputs known | `make check-xprop`, release run of 16c3689 (runs/signoff_release_r6.rst) |

## Closed and open

Closed: the RTL of every unit with all 28 macros (frozen at commit 58841d6,
changed after freeze at e611b9c, 77cffad and e1afe19), the bit-exact
reference model, the self-checking testbench with twelve sign-off runs and
its white-box assertions, the unit benches with the identity sweep, the
Murphi models of the tile-cache protocol and the arbitration pipeline, the
specification, interface and review documents (with the review of the new
number formats), the constraints of both modes, and the flow from
synthesis through clock tree, routing, routed repair, fill and GDS, with
scan, clock gates, the SRAM clocks on the register tree and useful skew. A
whole `make signoff` from a clean checkout has run seven times to its end
(commits df54940, e611b9c, 8a2f916, b5a0e02, ca22772, 5c2dfe7 and
16c3689); those of b5a0e02 and ca22772 ended in SIGNOFF PASS on the formats
before e1afe19, and that of 16c3689, with the release bars, on the formats
of the netlist freeze.
`make signoff` runs each sign-off configuration on its own (`make
signoff-NAME`). CI runs the flow at full size through detailed routing,
both ECOs on it, the equivalence proofs of the routed netlist and of each
ECO's netlist, coverage and mutants. The own checks (floorplan, layout,
cells and SLVT share, idle power, clock tree, scan shift, reset, ECO moves,
build comparison) each fail on a planted fault or a differing build.

The design is one flat level, so no flat timing across a hierarchy is
needed.

Open, or weak, with nothing left in [signoff/pending](signoff/pending):

- The rtl check rests 268 of its 105,233 compare points on its random
  runs, which never start a frame of this design (`make
  probe-random-inputs`); those points rest on the project's equivalence
  proof and the bench on the final netlist.
- Two mutants survive sign-off's mutant check, which sees only the ports of
  a flattened netlist. White-box assertions in `make bench` catch both on
  hand-mutated copies of the RTL, and neither changes any port in any run
  (doc/verification.rst). The walker's start of at least 39 cycles after a
  frame that gave history, which catches the cache clock gate mutant at the
  ports, is what the design does, now written as a rule.
- LANES is 1, below the 2 to 5 range, because sign-off fits about 110,000
  synthesized cells on this host (110,243 now); one lane carries 4K60, not
  the planned 8K60. The block is still about 1.3 times its planned cells
  (exact per-sample maps, exact dividers, flip-flop tags).
- Figures that touch the SRAMs rest on their typical-only timing views and
  are estimates; the DRC deck ran on 137 of the die's 684 windows.
- Revision 1 is not signed off: both ECOs are applied by their scripts,
  proved equal to their patched RTL, move 95 and 101 of the base's cells
  (0.064%, 0.068%), keep the base's setup (ECO 1 missed by 17.6 ps at the
  flow's slow corner before the ECO scripts gained their last repair on the
  routed design) and pass every own check (runs/eco_timing.rst). Their
  figures are recorded in runs/signoff.csv by partial recording runs, in
  which sign-off's slack, power, bench, size, placement, routing and
  constraint checks passed (table below), but no whole sign-off of
  `tnr_eco1` or `tnr_rev` has run: each takes about 3 h 15 min and did not
  fit after the base's release run. A further partial run of `tnr_rev`
  passed 12 of 13 checks and failed `clocks`: the ten clock pins of
  BLEND_LIMIT's ring register reach 74.5 ps of slew at TT (at most 60),
  because ECO 2's new clock gate drives them with no leaf buffer, and
  neither the ECO's repair nor the project's clock-tree check judges clock
  slew without a limit in the constraints (runs/eco_timing.rst). ECO 2
  needs that mended before its whole sign-off. Release 1.0 is not named; the base's
  half of it stands while its 46 committed inputs are unchanged.
- The bench runs `resets`, `handover` and `dense` end with cases that check
  that a frame starts only at the first beat with `tuser[0]` set after the
  previous frame, that frames pair with lists that come out of frame order,
  and that `STATUS.DROPPED` counts the latest list alone. They pass on the
  RTL of commit 6fb4be6 and on both ECO copies of it, and fail on the RTL
  before it, on which the sign-off records above were made; no sign-off has
  run on the RTL of 6fb4be6 (doc/verification.rst).

## Revision 1

Two functional ECOs are kept as patches on the frozen sources in eco/, so
that the frozen RTL and testbench still rebuild the base database. ECO 1,
awaiting the customer's approval, moves the bank arbitration from fixed
priority to a start that rotates every cycle. The customer asked for it
because lane 3 starves under strong rotation, which cannot happen at one
lane. At one lane the start rotates over the lane's four tap channels, and
in the bench's conflicts run no tap ever waited for another, before or after
the change. ECO 2, for the next stepping, gives zero blend weight to a sample
further than the new register BLEND_LIMIT (reset 1023) from its warped
previous sample, and its frames close the bench's altbase run. `make eco1-src` and `make rev-src` build the copies with
ECO 1 and with both ECOs under build/eco/, and `make eco1-unit eco1-bench
rev-unit rev-bench` run the unit benches and the bench in them. `make
eco1-waits` compares the tap waits with those of fixed priority, and `make
eco-faults` shows every new check failing on its fault. The revision is
described in the specification and the interface (Revision 1: ECO 1 and
ECO 2), and its results are in runs/eco_revision.rst.

| figure | base | ECO 1 | both ECOs |
|---|---|---|---|
| synthesized cells (registers) | 110,243 (34,165) | 109,787 (34,167) | 111,322 (34,207) |
| placed standard cells, moved by the ECO | 139,450 | 139,579, 95 moved (0.064%) | 139,728, 101 moved (0.068%) |
| setup at SS, hold at FF | +10.2 ps, +9.4 ps | +10.2 ps, +9.4 ps | +10.2 ps, +6.7 ps |
| power, typical, workload | 225.0 mW | 225.1 mW | 225.1 mW |
| idle power share | 5.3% | 5.3% | 5.3% |
| throughput (workload) | 0.9153 | 0.9153 | 0.9153 |
| sign-off | SIGNOFF PASS with the release bars (runs/signoff_release_r6.rst) | partial recording run, 8 of 8 checks (runs/eco_timing.rst) | partial recording run, 8 of 8 checks (runs/eco_timing.rst) |

## Tools

The project needs the installed sign-off command `signoff`, which judges
every result, and the tools named in [tools/README.rst](tools/README.rst)
for synthesis, placement and routing, simulation and equivalence. Verilator,
OpenROAD and KLayout are used as installed; `make -C model model` needs
rumur, which it installs.

## Test command

    make ci

runs the unit benches and `make bench` (the sign-off bench with the
white-box assertions of tb/tnr_tb_assertions.sv), then `signoff run signoff/tnr.toml --only
lock,design,bench,coverage,mutants` beside the flow at full size through
detailed routing, with the early sign-off on the placed layout, the
floorplan and layout checks and their fault cases, the equivalence proof of
the routed netlist and its fault case, and the reset and scan simulations.
Both ECOs then run on the database of that flow to their final DEFs, with the
moves checks, their fault case and the proof of each ECO's netlist against its
patched RTL. `.ci/run` calls it.

    make signoff

runs every sign-off configuration in turn and fails if any of them failed;
each runs to its end whatever the others gave. A configuration is a file
signoff/NAME.toml (limits files aside), and `make signoff-NAME` runs it
alone: it builds the layout and its views, runs `signoff run
signoff/NAME.toml` into build/signoff/NAME, then every check of the
project's own on that layout, and fails if any of them failed. `SIGNOFF_JOBS`
(default 4) and `SIGNOFF_ARGS` (`--record` renews runs/signoff.csv) go to
the sign-off, and `make -n signoff-NAME` lists the commands without running
them. The base configuration, `make signoff-tnr`, took 3 h 15 min at
`SIGNOFF_JOBS=3` with `--release` (commit 16c3689; 3 h 7 min at ca22772,
4 h 9 min at b5a0e02), and in the run of
8a2f916 the whole make reached 45.4 GB resident (sign-off's own process
about 40 GB) while the rtl check ran: on the 47 GB host it runs with 40 GB
of swap added, after an earlier run's rtl check had been killed for memory.

A run with `--release` compares its main figures with those that
runs/signoff.csv holds for its configuration, and sign-off refuses
`--record` and `--release` together, so a configuration's figures are
recorded first in a run of their own. That run may leave out the checks
that give no main figure: the figures of `tnr_eco1` and `tnr_rev` were
recorded with

    signoff run signoff/tnr_rev.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions

on their layouts from the ECO scripts of commit 1952abf (runs/eco_timing.rst).

### Sign-off configurations

A configuration other than `tnr` takes its settings from signoff/NAME.mk,
a makefile of plain assignments that is read ahead of every other where its
sign-off and own checks run. Its layout goals are made without these
settings, so the flow's folders keep their usual names there. The own
checks run with `LAYOUT_READ_ONLY=1`, under which the netlist, the placed
DEF and the final DEF have no rule: a missing file fails the check and never
starts the flow in the configuration's folder.

| variable | default | use |
|---|---|---|
| `SIGNOFF_LAYOUT` | `final views` | make goals that build what the sign-off reads, each made in turn; a goal that needs settings (such as `views VIEW_SOURCE=DIR`) is written as a target of its own |
| `SIGNOFF_OWN_CHECKS` | `check-floorplan check-layout check-cells check-clock-tree check-idle-power check-scan check-xprop equivalence` | the own checks of the configuration |
| `SIGNOFF_JOBS`, `SIGNOFF_ARGS` | 4, none | a value in the file is the configuration's own; one on the command line holds for every configuration |
| `FLOW_BUILD` | build/flow | the flow build folder that the own checks read: final/tnr.def with the reports in final/ and final.log, orfs/results/asap7/tnr/base/6_final.spef, synth/tnr.v with its register record and hints, lanes.txt, outline.mk, place/placed.def and the stitch log of the placement |
| `TNR_NETLIST`, `TNR_OUTLINE`, `PLACED_DEF`, `FINAL_DEF` | under `FLOW_BUILD` | single files, where the folder lacks them |
| `LAYOUT_DEF`, `LAYOUT_SPEF` | final DEF and 6_final.spef under `FLOW_BUILD` | the layout of the cell, clock tree and idle power checks |
| `SCAN_REPORT`, `SCAN_DEF` | stitch log under `FLOW_BUILD`, final DEF | the scan shift simulation |
| `EQ_DEF`, `RTL_SOURCES` | `FINAL_DEF`, rtl/*.sv | the equivalence proof and the reset check, for a revision whose RTL lies elsewhere |
| `CHECK_BUILD`, `SIM_BUILD` | build/checks, build/sim | where the own checks write |
| `POWER_ROOT` | . | the folder whose bench and RTL the idle-power workload runs |

The revision's configuration (signoff/tnr_rev.mk) sets, beside its layout
goals and its list of own checks:

    FLOW_BUILD = $(BUILD)/eco/rev
    RTL_SOURCES = the patched copy's rtl/*.sv
    SCAN_REPORT = $(FLOW_BUILD)/eco.log
    PLACED_DEF = $(FLOW_BUILD)/final/tnr.def
    POWER_ROOT = $(FLOW_BUILD)/src
    CHECK_BUILD = $(FLOW_BUILD)/checks
    SIM_BUILD = $(FLOW_BUILD)/sim

so that every own check of the base runs on the ECO's layout, netlist and
patched sources: the floorplan check reads the final DEF, since an ECO keeps
the base's floorplan and places nothing else.

### Hand-off views

    make views

writes the hand-off views of the final layout to build/flow/views, every
Liberty corner in a session of its own, on four threads (`VIEW_THREADS`).
With several corners loaded in one session, the fast view took the slow
clock-to-output.

| file | content |
|---|---|
| tnr.lef | abstract LEF |
| tnr.v | netlist, without physical-only cells |
| tnr.gds | final layout |
| tnr.spef | parasitics of the final layout; the kit has one set of extraction rules, so one file serves every corner |
| tnr_ss.lib, tnr_tt.lib, tnr_ff.lib | timing models of the functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) |
| tnr_func.sdc, tnr_shift.sdc | the constraints of each mode as read on the final layout at SS, without the input drivers; port budgets refer to a register's clock pin at the mean arrival |
| manifest.txt | SHA-256 of each file above (`sha256sum -c manifest.txt`) |

`make views VIEW_SOURCE=DIR` writes the views of another database folder
(6_final.odb, 6_final.spef and 6_final.gds), such as an ECO's, to DIR/views
or to `VIEWS=OUT`; it reads that folder as it stands and builds nothing. On
a copy of the layout of the whole run of commit ca22772 the four sessions
took 52 s in all.

### Functional ECOs

    make eco1
    make rev

apply ECO 1 to the routed base, and ECO 2 to the result of ECO 1, each in a
folder of its own (build/eco/eco1, build/eco/rev), from the base flow build
(`ECO_BASE`, by default `FLOW_BUILD`). An ECO synthesizes its patched copy of
the sources, compares that netlist with the one before it, copies the changed
logic into the database with every other cell locked, routes the touched nets
again, repairs in rounds, ends with the router's repair on the routed design
where setup keeps less than 10 ps (every cell that the ECO neither added nor
resized locked), routes again any net with a wiring fault, and then runs the
flow's final stage and GDS merge. `make eco1-views rev-views` write each
revision's hand-off views beside its final database. The ECO
scripts are eco/eco1.tcl and eco/eco2.tcl, and the edit lists are generated
by make. `make eco1-moves` and `rev-moves` count the cells added, removed,
resized, moved and renamed against the base and fail over 1% moved,
`make equivalence-eco1` and `equivalence-rev` prove each ECO's final netlist
equal to its patched RTL, and `make signoff-tnr_eco1` and
`make signoff-tnr_rev` sign each layout off with its own goals. The flow is
described in [doc/eco_flow.rst](doc/eco_flow.rst), its first runs in
runs/eco_first_runs.rst, and its setup closure with the own checks on both
revisions in runs/eco_timing.rst.
