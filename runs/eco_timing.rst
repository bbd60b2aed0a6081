=====================================
Setup closure of the functional ECOs
=====================================

Both ECOs were run on the base database of the clean clone of commit 16c3689
that ran the whole base sign-off with ``--release`` (runs/signoff_release_r6.rst),
with ``ECO_BASE`` pointing at that clone's flow build. That database is the one
that the netlist freeze names, rebuilt from committed files (``make final``,
setup +7.3 ps at the slow corner and hold +9.5 ps at the fast one in the flow's
own report). Every ECO step ran on four threads, one or two layout runs at a
time.

Where the time went
-------------------

With the scripts of commit 16c3689, ECO 1 ended its repair rounds at -17.6 ps
(TNS -364 ps) at the slow corner, the same figure as in the CI dry run of
commit e239853. The router's report of failing paths on that final database
split each failing end's path into logic, buffers, wire and skew, and gave the
wire delay that the best buffering of the same distance would take:

.. table:: Failing ends of ECO 1 after its repair rounds (slow corner, ps and um)

   =============================================  ======  =====  =====  =========  ========  ======
   end                                            slack   logic  wire   best wire  distance  length
   =============================================  ======  =====  =====  =========  ========  ======
   ``g_bank[8]`` SRAM ``addr_in``                 -17.6   276.8  225.6  85.6       262       342
   ``g_bank[9]`` SRAM ``addr_in``                 -14.9   295.5  184.9  81.0       248       318
   ``g_bank[13]`` SRAM ``addr_in``                -13.7   333.4  147.6  46.6       146       204
   ``g_bank[2]`` SRAM ``addr_in``                 -12.8   341.5  169.6  19.9       62        102
   ``g_queue[2]`` ``in_ready``                    -10.1   349.4  96.8   6.6        20        79
   clock gate of a queue's centre registers       -9.3    284.7  65.6   0.9        3         62
   =============================================  ======  =====  =====  =========  ========  ======

Twenty-one registers and macro buses failed: 15 SRAM address buses, three
queues' ``in_ready``, one queue's clock gate enable and two base paths of the
feature accumulator. On each of the crossbar's ends the wire took 2.6 to 70
times what the best buffering of its distance would: the copied arbitration logic drives the address
buses from beside the queues, up to 262 um from the bank, unbuffered, and its
gates are scattered along detours. The ECO's repair rounds only resized cells
(151 in the first round, no buffer inserted), since their moves are restricted
so that only new and resized cells are placed again.

Attempts
--------

.. table:: ECO 1, setup at the slow corner after the ECO step (flow's report)

   ==  ==============================================================  ==========  ======================================
   #   change                                                          setup (ps)  outcome
   ==  ==============================================================  ==========  ======================================
   0   scripts of commit 16c3689                                       -17.6       92 cells moved
   1   new cells drawn to macro pins instead of macro middles, then    -49.9       the relaxed cells piled up and the
       40 rounds of moving each to the middle of its neighbours                    legalizer spread them 12 rows
   2   macro pins and centred cells, no relaxation                     -43.0       worse on the same paths
   3   repair at a higher price of area and the router's high effort   failed      4,684 cells resized (1,108 down),
                                                                                   755 buffers; cells placed again
                                                                                   without their wires, and the next
                                                                                   extraction stopped on 657 shorts
   4   repair with the base locked and cell moves allowed              -187.3      locked cells are not resized either
   5   repair with an explicit move list (size, buffer, swap, Vt)      -43.0       the same five steps as attempt 2
   6   the router's repair on the routed design after the rounds,      +16.5       945 cells of the base moved that
       unlocked                                                                    were neither new nor resized
   7   as 6, every cell that the ECO neither added nor resized         +0.4        99 cells moved (0.067%)
       locked
   8   as 7, aiming at +10 ps                                          +7.3        95 cells moved (0.064%)
   ==  ==============================================================  ==========  ======================================

Attempts 1 to 5 each changed one setting of the new cells' placement or of
the repair rounds, and were dropped. A change of the revised RTL was tried as
well: each bank's address picked from the one-hot banks of the requests, so
that no compare of two banks lies on the way to the SRAM (the same function,
and the crossbar's unit bench passed it). Its synthesis copied 803 cells into
the layout instead of 655, global routing left an overflow of 914 around the
crossbar, detailed routing ended with 1,252 violations and the extraction
stopped on 300 shorts, so the patch was kept as it was.

The ECO scripts now end with attempt 8: where setup keeps less than 10 ps
after the repair rounds, the router's repair on the routed design runs with
every base cell that the ECO neither added nor resized locked, and aims at
+10 ps. It reroutes late long nets on faster layers, buffers and sizes, and
routes and extracts after each round.

Results
-------

.. table:: Both ECOs with the scripts of commit 3ea6ba0 (``make eco1 rev``, four threads)

   ==========================  ====================  ====================
   figure                      ECO 1                 both ECOs
   ==========================  ====================  ====================
   setup at SS, flow           -17.6 -> +7.3 ps      +1.8 -> +7.3 ps
   hold at FF, flow            +9.5 ps               +7.5 ps
   routed repair rounds        2 kept                1 kept
   added cells                 842 (0.570%)          1,154 (0.781%)
   removed cells               713 (0.483%)          876 (0.593%)
   resized cells               115 (0.078%)          129 (0.087%)
   moved cells                 95 (0.064%)           101 (0.068%)
   renamed registers           0                     518 (0.351%)
   ECO step                    151 s                 63 s
   ==========================  ====================  ====================

In both ECOs the worst end at the slow corner is then a base path inside the
feature accumulator's divider (``u_feat_accum.u_div.held``), at the base's own
+7.3 ps. The 518 renamed registers of ECO 2 are the second snapshot copy of the
configuration record: ``cfg_copy`` is an array of two records, which synthesis
flattens into one vector, so the ten new bits of the first record shift the
names of the second record's bits; the patch generator pairs them by function.

Sign-off's frozen check on both ECOs' layout (``signoff run
signoff/tnr_rev.toml --only frozen,goals``, 178 s) passed 9 of 9 items: no
change of placement, clock tree, ports, pins, pin order, outline or the M8 and
M9 straps beyond the names that ``make rev-moves`` lists. Its own count of
moved cells is 617 of the goal's 1,476, because it pairs cells by name and so
counts the 518 renamed registers as moved. The goals check of that partial
run failed only on the throughput and die-area figures, which the checks left
out of it measure.

The proof of each final netlist against its patched RTL (``make
equivalence-eco1 equivalence-rev``) ended EQUIVALENT for both, 45 s each for
the proof itself.

Own checks on the ECO layouts
-----------------------------

After the ECO scripts of commit 1952abf, which route again the nets with
wiring faults (ECO 2 had left two rings of wire on scan enable nets, which
failed ``check-layout``), every own check of each configuration ran on its
layout with ``make SIGNOFF_CONFIG=NAME LAYOUT_READ_ONLY=1 CHECK``, as
``make signoff-NAME`` runs them:

.. table:: Own checks of ``tnr_eco1`` and ``tnr_rev``

   ======================  ===================================  ===================================
   check                   ECO 1                                both ECOs
   ======================  ===================================  ===================================
   ``check-floorplan``     pass (chains 2237 to 2240 flops)     pass (chains 2237 to 2258 flops,
                                                                0.94%; chain 15 607 flops)
   ``check-layout``        pass (0 wiring faults, setup +7.3    pass (0 wiring faults, setup +7.3
                           ps at SS, hold +9.5 ps at FF)        ps at SS, hold +7.5 ps at FF)
   ``check-cells``         pass (18.9% SLVT of 139,579)         pass (18.9% SLVT of 139,728)
   ``check-clock-tree``    pass                                 pass
   ``check-idle-power``    pass (idle 5.3% of busy, 3.62 of     pass (idle 5.3% of busy, 3.62 of
                           68.5 mW)                             68.5 mW)
   ``check-scan``          16 of 16 chains shift                16 of 16 chains shift
   ``check-xprop``         14 of 14 outputs known after reset   14 of 14 outputs known after reset
   ``equivalence-*``       EQUIVALENT                           EQUIVALENT
   ``*-moves``             95 moved (0.064%)                    101 moved (0.068%)
   ======================  ===================================  ===================================

The idle-power workload ran the patched bench of each ECO's copy on its
netlist. ``make eco1-views rev-views`` wrote both revisions' views (GDS, LEF,
netlist, SPEF, Liberty at SS, TT and FF, each corner in a session of its own,
and both modes' SDC).

CI
--

A dry run of CI on a clean clone of commit 7e7061d (``.ci/run`` with an
empty environment, 27 min 55 s, passed) built the base at full size and ran
both ECOs on it with the routed repair and the wiring step: the same figures
as above (setup +7.3 ps at SS after each ECO, 95 and 101 cells moved, 518
renamed), the two scan enable nets of ECO 2 routed again, and the proofs of
the routed netlist and of both ECO netlists EQUIVALENT, with the fault case's
netlist NOT-EQUIVALENT as it must be.

Recorded figures
----------------

A release run compares its main figures with runs/signoff.csv, and sign-off
refuses ``--record`` together with ``--release``, so the figures of both ECO
configurations were recorded first, on the layouts above, by runs that left
out every check that gives no main figure::

   signoff run signoff/tnr_rev.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions -j 3
   signoff run signoff/tnr_eco1.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions -j 3

Each took about 52 minutes, passed its eight checks (SIGNOFF PARTIAL) and
wrote 22 figures:

.. table:: Sign-off's figures of the base and the revisions

   ==============================  ===============  ===============  ===============
   figure                          base             ECO 1            both ECOs
   ==============================  ===============  ===============  ===============
   synthesized cells (registers)   110,243          109,787          111,322
                                   (34,165)         (34,167)         (34,207)
   placed standard cells           139,450          139,579          139,728
   cell area                       24,163.1 um2     24,188.9 um2     24,214.9 um2
   wire length                     1.138 m          1.148 m          1.153 m
   setup, SS                       +10.2 ps         +10.2 ps         +10.2 ps
   hold, FF                        +9.4 ps          +9.4 ps          +6.7 ps
   power, typical, workload        225.0 mW         225.1 mW         225.1 mW
   throughput (workload)           0.9153           0.9153           0.9153
   ==============================  ===============  ===============  ===============

The base column is the release run of commit 16c3689
(runs/signoff_release_r6.rst). These are partial runs: lock, design,
coverage, mutants, gate-level simulation, equiv, rtl, structure, crossings,
frozen, macros, grid, DRC, LVS, IR, corners, parasitics, clocks, electrical,
sdc and goals have not run on either revision in one whole run, and neither
revision is signed off.

A further partial run on both ECOs' layout
------------------------------------------

``signoff run signoff/tnr_rev.toml --only
lock,design,structure,crossings,grid,lvs,equiv,macros,clocks,sdc,electrical,parasitics,corners
-j 3`` (44 minutes) passed 12 of these 13 checks and failed one::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  crossings    6 of 6 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  macros       11 of 11 items passed, 404 s
   PASS  electrical   13 of 13 items passed, 673 s
   PASS  parasitics   3 of 3 items passed, 679 s
   PASS  corners      11 of 11 items passed, 680 s
   FAIL  clocks       14 of 16 items passed, 2661 s
           fail slew/func/TT: 74.541 ps (at most 60), u_ring_node.cfg[521]$_DFFE_PP_/CLK; 10 of 34207 pins over
           fail slew/shift/TT: 74.541 ps (at most 60), u_ring_node.cfg[521]$_DFFE_PP_/CLK; 10 of 34207 pins over
   PASS  sdc          21 of 21 items passed, 2661 s

The ten pins are the clock pins of BLEND_LIMIT's ring register. ECO 2 gives
that register a clock gate of its own, which the edit list makes anew, and
the gate's output net (``eco2_037384_``) drives the ten flip-flops directly,
with no tree below it, where they were placed beside their data. The base's
gates drive their flip-flops through the tree's leaf buffers, built to 60 ps
of sink slew. The ECO's repair does not see the miss, because the
constraints set no slew limit on clock pins and the project's clock-tree
check judges slew only against the constraints' own limits. This is open:
the new gate's flip-flops must sit on a net that meets 60 ps, by placing
them beside the gate, by a stronger gate, or by a leaf buffer of its own.

On the base of commit 6fb4be6
-----------------------------

The RTL change of commit 6fb4be6 (runs/frame_extent_slots.rst) gave a new
base database, and both ECOs ran again on it with four threads. The scripts
as they stood failed on it, and each step below was taken after reading the
route log, the failing paths and the patch report of the run before.

.. table:: ECO 1 on the new base, setup at SS in the flow's report (ps)

   ==  =============================================  ========  =======  ========  ==============================
   #   placement of the new cells                     route     rounds   routed    outcome
                                                                         repair
   ==  =============================================  ========  =======  ========  ==============================
   0   middle of their neighbours (the scripts of     \-        \-       \-        290 cells legalized up to 16 um
       commit 2caa29a)                                                             away, 2,135 router violations
                                                                                   left, extraction stopped on 624
                                                                                   shorts
   1   as 0, one site of padding                      -627.0    -79.8    -100.6    routed clean; copied gates
                                                                                   drive the SRAM address buses
                                                                                   from the pile
   2   as 0, the detailed route called again          -530.7    -177.2   not run   the second call closed the route
                                                                         (stopped)
   3   spread by the global placer with every other   -373.0    +0.3     +10.4     routed clean at the first call
       cell locked, one site of padding
   ==  =============================================  ========  =======  ========  ==============================

Attempts 0 to 3 ran on the base of the RTL just before commit 6fb4be6, whose
layout differs from the final base only where the sample input drops beats
between frames. On the final base, attempt 3 routed clean and gave -371.7 ps
after the route, -62.5, -9.9 and +0.2 ps after three repair rounds and +10.1
ps after the routed repair; 23 cells of the base moved (0.015%).

ECO 2 started from that result:

.. table:: ECO 2 on the new base after ECO 1, setup at SS in the flow's report (ps)

   ==  =============================================  ========  ========  ========  ==============================
   #   change                                         route     rounds    routed    outcome
                                                                          repair
   ==  =============================================  ========  ========  ========  ==============================
   0   the patch generator refuses a new clock gate;  \-        \-        \-        stopped at clockgate$_876:
       synthesis told to leave the bits                                             synthesis names whole
       ``u_ring_node.regs[516]`` to ``[525]`` ungated                               registers, not bits (SEQ-012)
   1   ``BLEND_LIMIT`` in a register of its own,      -276.1    -275.5    -275.5    the limit's compare rippled
       ungated; cells spread as in ECO 1                                            its carry through ten cells
                                                                                    of the synthesized netlist
   2   as 1, a synthesis-only ``set_max_delay`` on    -197.1    +1.3      +10.1     dropped: the exception kept
       the compare into ``f_weight``                                                the enables of ``f_weight``
                                                                                    out of their clock gate, and
                                                                                    the ECO reclocked 8 base
                                                                                    flip-flops
   3   as 2, the exception from ``e_diff``, then      \-        \-        \-        dropped: 11 and then 19
       from ``e_diff`` to ``f_weight``                                              flip-flops reclocked
   4   as 1, the compare as a tree of generate and    -509.1    -376.3    -380.8    the copied weight look-up,
       propagate terms in the patch                                                 of weak cells, spread away
                                                                                    from the lane's registers
   5   as 4, the global placer at a density of 0.95   -437.6    -374.4    -388.5    as 4
   6   as 4, the cells at the middles of their        -445.1    +1.2      +10.0     routed clean at the first call
       neighbours with one site of padding
   ==  =============================================  ========  ========  ========  ==============================

ECO 1's scripts keep the global placer, since its copied cones start in one
spot, and ECO 2's keep the middles of the neighbours, since its cells lie
along one lane's blend path. The compare of attempt 4 stays in the patch:
it is the same function, and its depth no longer depends on the time that
synthesis reckons the path has.

Both ECOs on the new base: setup +10.0 ps at SS and hold +8.5 ps at FF in the
flow's report, 1,167 cells added, 1,041 removed, 89 resized, 27 moved
(0.018%) and 516 renamed against the base, no clock gate added or removed
(``make rev-moves``). BLEND_LIMIT's ten flip-flops took the ungated leaves
``clknet_leaf_9_ring_clk`` and ``clknet_leaf_15_ring_clk`` of their nearest
ungated siblings. Sign-off's frozen check on that layout (``signoff run
signoff/tnr_rev.toml --only frozen``, 314 s) passed 9 of 9 items::

   PASS  frozen       9 of 9 items passed, 314 s
           note: placement: frozen.except allows 1584 changes
           note: clock_tree: frozen.except allows 473 changes

The exception list names removed, moved and renamed cells and new
flip-flops only; the 473 clock-tree changes that it allows are clock pins of
new, moved or renamed flip-flops, and no clock-tree cell is in it.

The proof of ECO 1's final netlist against its patched RTL (``make
equivalence-eco1``) ended INCONCLUSIVE at its 1,800 s budget, with 19 points
of ``u_feat_accum.scaled_y`` left undecided by the hints. That multiplier is
unchanged by the ECO, so the layout keeps the base's cells for it (793 in its
fan-in), while the ECO's synthesis built it with 823; the hints describe the
latter. With the hints of the base's synthesis alone, and with both sets, the
proof found no relation between the registers within 900 s. The proof of the
revision was not reached. CI leaves both proofs out; they stay open.

ECO syntheses like the synthesis before them
--------------------------------------------

Every synthesis now writes its operator choices beside its netlist, and an
ECO's synthesis builds like the synthesis before it: ECO 1 like the base's,
ECO 2 like ECO 1's (tools: ``TNR_LIKE``, commit 942c398). The base's netlist
is byte for byte the same with the report, and its layout is the same
database (``make final`` gave the same 6_final.odb, DEF and GDS).

First, on the layouts above: ECO 1's patched RTL synthesized like the base
built 258 of its 262 operators as the base did (108,683 cells, 34,226
registers), and with the hints of that synthesis the ECO 1 netlist that had
ended INCONCLUSIVE was proved EQUIVALENT in 75 s. Its multiplier
``u_feat_accum.scaled_y`` has 741 cells in its fan-in there, against the
base's 793, so the mapped cells still differ; it is the operators' form that
the hints now share with the layout.

Both ECOs then ran again from the base of commit 6fb4be6 with those
syntheses (four threads):

.. table:: Both ECOs from syntheses like the one before them

   ==============================  ==========================  ==========================
   figure                          ECO 1                       both ECOs
   ==============================  ==========================  ==========================
   synthesized cells (registers)   108,683 (34,226)            109,122 (34,266)
   operators built as before       258 of 262                  257 of 262
   edit list                       180 registers changed, 641  40 changed, 40 new, 435
                                   cells copied, 714 removed   cells copied, 373 removed
   setup at SS, hold at FF (flow)  +10.1 ps, +8.6 ps           +10.1 ps, +6.7 ps
   cells of the base               736 added, 713 removed, 65  1,173 added, 1,015
                                   resized, 21 moved           removed, 74 resized, 21
                                   (0.014%), 1 renamed         moved (0.014%), 517 renamed
   clock gates added or removed    0                           0
   own proof (eqcheck)             EQUIVALENT, 77 s            EQUIVALENT, 81 s
   ==============================  ==========================  ==========================

ECO 2's first run on the new synthesis ended at -326.9 ps: after the route
eight ends (``g_lane[0].u_warp_lane.f_weight``) missed by about half the
period through the copied weight look-up of weak cells (an OR3x1 driving 11
pins with 238 ps of slew), every other end met, and the repair rounds left
those eight alone as lying far behind all the others, with no cell changed.
The old synthesis had put the compare's ends beside them (30 failing ends
at the first round), which the repair took on. ECO 2's script now gives the
new cells on paths that miss setup the fastest threshold of their footprint
before the rounds (``eco_fast_new_cells``, commit 0bef723): 124 cells in five
passes took the setup to -67.1 ps, the first round's repair to +1.5 ps and
the routed repair to +10.1 ps. The revision's proof ran on the layouts
before and after that swap, EQUIVALENT in 85 s and 81 s.

Recorded figures of ECO 1 on the new base
-----------------------------------------

On the ECO 1 layout above (the working build, the same DEF as a clean clone
of commit cbc0b54 builds), ``signoff run signoff/tnr_eco1.toml --record
--only bench,size,placement,routing,power,slack,constrained,exceptions -j 2``
passed its eight checks (SIGNOFF PARTIAL; 5,782 s beside the revision's
whole run) and wrote its 22 figures to runs/signoff.csv in place of those of
the old base: setup +14.6 ps at SS (``g_lane[0].u_warp_lane.u_map.s3_recip[7]``
to ``s4_x[28]``), hold +8.7 ps at FF, 225.9 mW, 108,655 synthesized cells,
24,548.8 um2 of cells, 1.162 m of wire, throughput 0.9153. The bench's
twelve runs took 41 s. No whole sign-off of ``tnr_eco1`` has run on this
base.
