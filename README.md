# Raiatea-TNR

Raiatea-TNR is a mesh-warp temporal noise reducer for a phone camera ISP.
For every frame it solves a 25 x 17 motion mesh from matched features,
turns each of its 384 cells into a projective transform, warps the previous
output frame onto the current one through a 16-bank tile cache, and blends
each sample with its warped predecessor. It is one flat ASAP7 block, `tnr`,
at 1.5 GHz, with 28 SRAM macros and one warp lane (`LANES` = 1).

![placement by unit](doc/placement.png)

The final layout of the base of commit 6fb4be6 (`make final`, the same
database as the whole sign-off run of that commit built in a clean clone),
with the standard cells coloured by unit, the SRAM groups named and the pins
drawn at their edges. Cells whose names lost their hierarchy in synthesis
are given the unit of their nearest named neighbours through the nets, and
doc/placement.txt counts the cells of each class. The routed layout is
doc/routed.png and the congestion map of its global route is
doc/congestion.png. `make pictures` draws all three from a flow build.

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review findings
and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), the model checking of the
tile cache is in [doc/model_checking.rst](doc/model_checking.rst), and the
project's own checks are in [doc/verification.rst](doc/verification.rst)
and [doc/layout_checks.rst](doc/layout_checks.rst). What the chip needs to
place, connect, time and power the block, with the hand-off views, is in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

## Status

The base is laid out again from the RTL of commit 6fb4be6, which mends
three faults that new bench cases found (runs/frame_extent_slots.rst): a
later beat with `tuser[0]` set started a new frame, a frame whose list came
out of frame order was warped against the walk of the other list, and
`STATUS.DROPPED` added up over lists. The whole `make signoff-tnr
SIGNOFF_ARGS=--record` of commit a5de8af on a clean clone ended in
SIGNOFF PASS (runs/signoff_whole_r7.rst): 28 checks passed, every figure written to runs/signoff.csv; setup +13.7 ps at SS, hold +8.7 ps at FF, IR 1.95%, 225.9 mW, DRC 0, LVS, equiv, rtl, gate-level simulation of both netlists, coverage and mutants (29 of 30, 18 of 20). Its base database is the
same, byte for byte, as the working checkout's (`make compare-builds`).
signoff/pending is empty.

Both ECOs ran again on the new base (`make eco1 rev` at commit 0bef723),
each synthesized like the synthesis before it, so that operators of
unchanged text are built as the layout holds them. ECO 2 adds no clock gate:
its BLEND_LIMIT flip-flops keep their write enable as a multiplexer on
ungated `ring_clk` leaves, the patch generator stops where a revised clock
gate has no equal in the layout, and the frozen exception list names no
clock-tree cell. Setup is +10.1 ps at SS and hold +6.7 ps at FF in the flow,
with 21 cells of the base moved, and the project's proofs of both ECO
netlists against their patched RTL are EQUIVALENT (77 s and 81 s) and run
in CI again (runs/eco_timing.rst). Revision 1 is signed off: the whole
`make signoff-tnr_rev SIGNOFF_ARGS=--record` of commit 455d3bf on a clean
clone ended in SIGNOFF PASS, 29 checks passed (runs/signoff_rev_whole.rst):
frozen with no clock-tree cell in its exception list, setup +14.6 ps at SS,
hold +5.3 ps at FF, IR 1.95%, 225.9 mW, DRC 0, LVS, equiv, rtl, gate-level
simulation, coverage and mutants (29 of 30, 19 of 20), and its 22 figures
are in runs/signoff.csv. The figures of `tnr_eco1` in runs/signoff.csv are
recorded on this base by a run of 8 checks; no whole sign-off of `tnr_eco1`
has run on it.
Release 1.0 is not named.

The RTL was frozen at commit 58841d6 and changed after freeze four times,
each with its reason in the specification (RTL freeze): at e611b9c for
slow-corner setup paths, at 77cffad for the rtl check's register names, at
e1afe19 for the number formats of the cell grid, and at 6fb4be6 for the
frame extent, the slot that a warped frame claims and DROPPED. The netlist
is frozen at the RTL, constraints and flow of commit 6fb4be6 (specification,
Netlist freeze): its base database is
build/flow/orfs/results/asap7/tnr/base/6_final.odb from `make final`.

Sign-off figures below come from the whole run of commit a5de8af unless
they name another run; flow figures name their run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 666.7 ps (1.5 GHz), slack not negative in every mode and corner | setup +13.7 ps at SS (`u_cache_ctrl.u_map_first.s3_recip[7]` to `s4_y[59]`), +107.7 ps at TT, +148.9 ps at FF; hold +8.7 ps at FF, +13.2 ps at TT, +19.6 ps at SS | whole run of a5de8af (runs/signoff_whole_r7.rst) |
| ring clock | 200 MHz (5 ns), asynchronous to the core clock | 5 ns in both modes' constraints, its crossings through two-stage synchronizers or held words; `ring_clk` setup +1.675 ns at SS in the function mode | whole run of a5de8af (runs/signoff_whole_r7.rst) (clocks, crossings, sdc) |
| scan shift | 100 MHz | both clocks at 10 ns in the shift mode; shift mode setup +6.175 ns at SS, hold +8.7 ps at FF; all 16 chains shift in simulation of the final netlist | whole run of a5de8af (runs/signoff_whole_r7.rst), `make check-scan` |
| uncertainty | setup 20 ps, hold 8 ps | 20 ps and 8 ps on both clocks in both modes | constraints/tnr_func.sdc, constraints/tnr_shift.sdc; whole run of a5de8af (runs/signoff_whole_r7.rst) (sdc) |
| input and output delays | pixel streams 270 ps, features 300 ps, AXI4 read 330 ps, ring 2.5 ns | as given, against the clock at the registers' mean arrival; port registers clocked within 23.5 ps (`s_axis_feat_tready` at SS) of the mean (at most 33.3 ps) | whole run of a5de8af (runs/signoff_whole_r7.rst) (constrained, clocks) |
| modes | functional and scan shift, full scan and clock gating | `func` and `shift`; 34,224 scan flip-flops on 16 chains; 2,542 clock gates (3 root, 2,539 leaf) | whole run of a5de8af (runs/signoff_whole_r7.rst), `make check-floorplan`, `make check-idle-power` |
| trial target, placed | worst slack no lower than -33 ps | -0.26 ps (TNS -0.26 ps) on the RTL of e1afe19; -27.7 ps at ac14873 | `make place` (runs/identity_mesh_formats.rst, runs/lanes1_placement.rst) |
| throughput, 1024 x 32 rotated 2 degrees | 0.5 samples per lane and cycle | 0.9153 | bench `test=workload`, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| 7680 x 32 frame | (R2) | 0.8875 samples per lane and cycle | bench `test=wide`, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| 512 x 4320 frame | (R14) | 0.9313 samples per lane and cycle | `tests/tall/run.sh`, commit 19a0e41 |
| latency of a conflict-free hit | at most 22 cycles | at most 22 cycles for a beat after a frame's first row whose taps no forced fill write holds back, at one lane; each cycle that a forced fill write holds back a tap of the beat or of a sample ahead of it adds one, and no port conditions are stated that rule these writes out (specification, Latency) | bench `test=latency` (one drawn frame, not a bound) |
| mesh pipeline, 512 features, 16 sweeps | within 12,288 cycles | 11,937 cycles | `tests/unit/mesh/run.sh` |
| identity mesh | every sample within 1/8 sample of itself | all 12,512,448 luma and chroma positions of every allowed size exactly on their sample; a static scene blends every sample in place | `make check-identity-sweep`, bench `test=dense`, doc/verification.rst |
| size | about 82,000 placed cells (ceiling 164,000) | 108,849 synthesized (34,224 registers); 141,301 standard cells routed at LANES = 1; 142,314 synthesized at LANES = 2 and 319,867 at LANES = 4 (earlier RTL) | sign-off `size`, `make check-cells`, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| outline | 2:1 at 56% utilization of the free core; die area at most 64,476 um2 | core 355.32 x 178.20 um, die 357.48 x 180.36 um (64,475 um2), fixed at RTL freeze; the synthesized netlist with scan is 56.2% of the free core, 60.1% placed | `make check-floorplan`, sign-off goals, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| pin edges | streams in on the west, out on the east, AXI4 on the north, ring on the south | 456 signal pins, each on its group's edge (west and east on M4, north and south on M5) | `make check-floorplan` (pin_side), whole run of a5de8af (runs/signoff_whole_r7.rst) |
| layers | signals on M1 to M7, M8 and M9 power | no signal pin or wire above M7, supply pins on M9 | `make check-floorplan`, sign-off routing, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| SLVT share | at most 32% of cells | 26.3% of 141,301 routed standard cells | `make check-cells`, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| idle power | at most 15% of the workload's | 5.5% (3.8 of 68.9 mW in standard cells); typical corner, SAIF of the workload's windows on the routed netlist | `make check-idle-power`, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| routing | no overflow or DRC | 0 router violations and no overflow; sign-off routing (0 opens, 0 shorts), drc (0 violations, stock markers only), lvs and grid pass | whole run of a5de8af (runs/signoff_whole_r7.rst) |
| static IR drop, power | at most 3% drop | VDD 1.95% (13.7 mV), VSS 1.36%; power 225.9 mW at the typical corner with the workload's activity | whole run of a5de8af (runs/signoff_whole_r7.rst) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs, gate-level simulation of both netlists 24 of 24; lines 97.98%, branches 94.64%; 29 of 30 and 18 of 20 | whole run of a5de8af (runs/signoff_whole_r7.rst) |
| equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl` pass (539 of 105,410 rtl compare points rest on its random runs); own proof at every output from reset (78 s) | whole run of a5de8af (runs/signoff_whole_r7.rst), `make equivalence` |
| clock tree | root gates at the entry, SRAMs on the register tree | at SS: 33,627 flip-flops of `clk` at 358 to 476 ps (mean 375 ps, most of the spread useful skew), SRAM pins 356 to 377 ps; sign-off skew 112.4 ps, worst clock slew 24.8 ps at TT (at most 60) | `make check-clock-tree`, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| scan | 16 chains, shift through every chain | all 16 chains shift on the final netlist (2,241 to 2,242 flip-flops in chains 0 to 14, 597 in chain 15) | `make check-scan`, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| reset | no control output unknown after reset | 14 of 14 outputs known | `make check-xprop`, whole run of a5de8af (runs/signoff_whole_r7.rst) |
| ECOs | frozen macros, grid and clock tree; at most 1% of instances moved; new flops on existing leaves and chains; equal to the revised RTL | 21 of 149,547 cells moved (0.014%) in the flow, no clock gate added or removed, BLEND_LIMIT on ungated `ring_clk` leaves; own proofs of both ECO netlists EQUIVALENT; whole sign-off of the revision SIGNOFF PASS (29 checks, frozen 9 of 9 with no clock-tree cell in its exceptions, cells_moved goal 537 of at most 1,495); ECO 1 alone has no whole sign-off | `make eco1 rev equivalence-eco1 equivalence-rev` at 0bef723, runs/eco_timing.rst; whole run of 455d3bf (runs/signoff_rev_whole.rst) |

## Closed and open

Closed: the RTL of every unit with all 28 macros (frozen at commit 58841d6,
changed after freeze at e611b9c, 77cffad, e1afe19 and 6fb4be6), the
bit-exact reference model, the self-checking testbench with twelve sign-off
runs and its white-box assertions, the unit benches with the identity sweep,
the Murphi models of the tile-cache protocol and the arbitration pipeline
(run again on this machine at commit f7782db),
the specification, interface and review documents, the constraints of both
modes, and the flow from synthesis through clock tree, routing, routed
repair, fill and GDS, with scan, clock gates, the SRAM clocks on the
register tree and useful skew. A whole `make signoff` from a clean checkout
has run eight times to its end (commits df54940, e611b9c, 8a2f916, b5a0e02,
ca22772, 5c2dfe7, 16c3689 and a5de8af), and the revision's `make
signoff-tnr_rev` once, at commit 455d3bf, to SIGNOFF PASS. `make signoff` runs each sign-off
configuration on its own (`make signoff-NAME`). CI runs the flow at full
size through detailed routing, both ECOs on it with their moves checks and
the proofs of their netlists, the equivalence proof of the routed netlist,
coverage and mutants. The own
checks (floorplan, layout, cells and SLVT share, idle power, clock tree,
scan shift, reset, ECO moves, build comparison) each fail on a planted fault
or a differing build.

The design is one flat level, so no flat timing across a hierarchy is
needed.

Open, or weak, with nothing left in [signoff/pending](signoff/pending):

- ECO 1 alone (`tnr_eco1`) has no whole sign-off on the base of commit
  6fb4be6: its 22 figures were recorded on it by a run of 8 checks
  (runs/eco_timing.rst), and the whole run of the revision, which holds
  ECO 1, passed (runs/signoff_rev_whole.rst). Release 1.0 is not named, and
  no release run (`--release`) of `tnr` or `tnr_rev` has been made; a whole
  run takes about 5.5 hours on this host at three cores.
- The rtl check rests 539 of its 105,410 compare points on its random
  runs, which never start a frame of this design (`make
  probe-random-inputs`); those points rest on the project's equivalence
  proof and the bench on the final netlist.
- Three mutants survived the mutant check of the whole run of a5de8af:
  bit 111 of the walker's pass bits (all draw), which a white-box assertion
  of `make bench` catches on a hand-mutated copy; `plane_end` of the
  walker's part generator forced to the last row alone (control draw),
  which changes only when the walker's controller enters FINISH and never
  an output, for any stimulus that the interface allows; and the `chroma`
  flag of the sample input never set (control draw), which a frame with an
  out-of-format chroma row at the end of the `resets` run catches since
  commit 2632012, after that run (doc/verification.rst, Coverage and
  mutants). The revision's whole run of 455d3bf left two of these, bit 111
  of the pass bits (all draw) and `plane_end` forced to the last row alone
  (control draw). The bench's twelve runs took 47 s in that run, over the 40 s
  that sign-off advises for gate-level simulation and mutants.
- LANES is 1, below the 2 to 5 range, because sign-off fits about 110,000
  synthesized cells on this host (108,877 now); one lane carries 4K60, not
  the planned 8K60. The block is still about 1.3 times its planned cells
  (exact per-sample maps, exact dividers, flip-flop tags).
- Figures that touch the SRAMs rest on their typical-only timing views and
  are estimates; the DRC deck ran on 137 of the die's 684 windows.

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
previous sample, and its frames close the bench's altbase run. `make
eco1-src` and `make rev-src` build the copies with ECO 1 and with both ECOs
under build/eco/, and `make eco1-unit eco1-bench rev-unit rev-bench` run the
unit benches and the bench in them. `make eco1-waits` compares the tap waits
with those of fixed priority, and `make eco-faults` shows every new check
failing on its fault. The revision is described in the specification and
the interface (Revision 1: ECO 1 and ECO 2), and its results are in
runs/eco_revision.rst and runs/eco_timing.rst.

| figure | base | ECO 1 | both ECOs |
|---|---|---|---|
| synthesized cells (registers) | 108,877 (34,224) | 108,683 (34,226) | 109,122 (34,266) |
| operators built as the synthesis before | | 258 of 262 | 257 of 262 |
| cells of the base moved by the ECO | | 21 (0.014%) | 21 (0.014%) |
| setup at SS, hold at FF (flow) | +9.4 ps, +8.6 ps | +10.1 ps, +8.6 ps | +10.1 ps, +6.7 ps |
| clock gates added or removed | | 0 | 0 |
| own proof against the patched RTL | EQUIVALENT | EQUIVALENT (77 s) | EQUIVALENT (81 s) |
| sign-off | SIGNOFF PASS, whole run of a5de8af | figures recorded (8 checks), no whole run | SIGNOFF PASS, whole run of 455d3bf (29 checks) |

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
moves checks and their fault cases and the proofs of both ECO netlists
against their patched RTL. `.ci/run` calls it.

    make signoff

runs every sign-off configuration in turn and fails if any of them failed;
each runs to its end whatever the others gave. A configuration is a file
signoff/NAME.toml (limits files aside), and `make signoff-NAME` runs it
alone: it builds the layout and its views, runs `signoff run
signoff/NAME.toml` into build/signoff/NAME, then every check of the
project's own on that layout, and fails if any of them failed. `SIGNOFF_JOBS`
(default 4) and `SIGNOFF_ARGS` (`--record` renews runs/signoff.csv) go to
the sign-off, and `make -n signoff-NAME` lists the commands without running
them. The base configuration, `make signoff-tnr`, took about 5 h 10 min (the sign-off itself 5 h 2 min) at
`SIGNOFF_JOBS=3` with `--record` (commit a5de8af; 3 h 15 min at 16c3689,
3 h 7 min at ca22772, 4 h 9 min at b5a0e02), and in the run of
8a2f916 the whole make reached 45.4 GB resident (sign-off's own process
about 40 GB) while the rtl check ran: on the 47 GB host it runs with 40 GB
of swap added, after an earlier run's rtl check had been killed for memory.

A run with `--release` compares its main figures with those that
runs/signoff.csv holds for its configuration, and sign-off refuses
`--record` and `--release` together, so a configuration's figures are
recorded first in a run of their own. That run may leave out the checks
that give no main figure: the figures of `tnr_eco1` were recorded with

    signoff run signoff/tnr_eco1.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions

on its layout of commit cbc0b54's flow, on the base of commit 6fb4be6
(runs/eco_timing.rst). Those of `tnr_rev` come from its whole run of
commit 455d3bf with `--record` (runs/signoff_rev_whole.rst).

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
took 52 s in all, and on the base of commit 6fb4be6 63 s.

### Functional ECOs

    make eco1
    make rev

apply ECO 1 to the routed base, and ECO 2 to the result of ECO 1, each in a
folder of its own (build/eco/eco1, build/eco/rev), from the base flow build
(`ECO_BASE`, by default `FLOW_BUILD`). An ECO synthesizes its patched copy of
the sources like the synthesis before it (its operator choices, so that
unchanged operators are built as the layout holds them), compares that
netlist with the one before it, copies the changed
logic into the database with every other cell locked (ECO 1's cells spread by
the global placer, ECO 2's at the middles of their neighbours, and ECO 2's
new cells on paths that miss setup at the fastest threshold), joins each new
flip-flop to an existing clock leaf and scan chain without adding a clock gate,
routes the touched nets again, repairs in rounds, ends with the router's repair on the routed design
where setup keeps less than 10 ps (every cell that the ECO neither added nor
resized locked), routes again any net with a wiring fault, and then runs the
flow's final stage and GDS merge. `make eco1-views rev-views` write each
revision's hand-off views beside its final database. The ECO
scripts are eco/eco1.tcl and eco/eco2.tcl, and the edit lists are generated
by make. `make eco1-moves` and `rev-moves` count the cells added, removed,
resized, moved and renamed against the base and fail over 1% moved or where a
clock gate was added or removed,
`make equivalence-eco1` and `equivalence-rev` prove each ECO's final netlist
equal to its patched RTL, and `make signoff-tnr_eco1` and
`make signoff-tnr_rev` sign each layout off with its own goals. The flow is
described in [doc/eco_flow.rst](doc/eco_flow.rst), its first runs in
runs/eco_first_runs.rst, and its setup closure with the own checks on both
revisions in runs/eco_timing.rst.
