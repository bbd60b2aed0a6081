===============================================
Whole sign-off of commit a5de8af (record run r7)
===============================================

``make signoff-tnr SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` ran on a clean clone
of commit a5de8af, whose base is laid out from the RTL of commit 6fb4be6
(runs/frame_extent_slots.rst). The clone's flow built the same database,
DEF, netlists and GDS as the working checkout (``make compare-builds``). The
sign-off took 5 h 2 min (18,094 s, after about 10 minutes of layout and views) at three jobs and ended in SIGNOFF PASS, 28 checks passed. It wrote the
base's figures into runs/signoff.csv with ``--record``, since the RTL
change moved them from the record of commit 5c2dfe7.

The report's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  placement    4 of 4 items passed, 244 s
   PASS  grid         7 of 7 items passed, 1066 s
   PASS  lvs          7 of 7 items passed, 1219 s
   PASS  crossings    6 of 6 items passed, 2197 s
   PASS  bench        16 of 16 items passed, 3158 s
   PASS  electrical   13 of 13 items passed, 3248 s
   PASS  parasitics   3 of 3 items passed, 3251 s
   PASS  slack        36 of 36 items passed, 3264 s
   PASS  corners      11 of 11 items passed, 3326 s
   PASS  equiv        6 of 6 items passed, 3418 s
   PASS  coverage     3 of 3 items passed, 4478 s
   PASS  macros       11 of 11 items passed, 6465 s
   PASS  exceptions   3 of 3 items passed, 8052 s
   PASS  sdc          21 of 21 items passed, 8053 s
   PASS  clocks       16 of 16 items passed, 8053 s
   PASS  constrained  19 of 19 items passed, 8053 s
   PASS  power        4 of 4 items passed, 9148 s
   PASS  rtl          7 of 7 items passed, 9277 s
   PASS  ir           2 of 2 items passed, 11409 s
   PASS  routing      6 of 6 items passed, 14394 s
   PASS  gatesim      24 of 24 items passed, 16914 s
   PASS  drc          3 of 3 items passed, 17300 s
   PASS  mutants      2 of 2 items passed, 18094 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures against the release run of commit 16c3689 (runs/signoff_release_r6.rst):

.. table:: Sign-off figures of the base

   ==============================  =========================  =========================
   figure                          release run of 16c3689     record run of a5de8af
   ==============================  =========================  =========================
   synthesized cells               110,243                    108,849 (34,224 registers)
   placed standard cells           139,450                    141,301
   cell area                       24,163.1 um2               24,539.5 um2
   wire length                     1.138 m                    1.159 m
   setup, SS                       +10.2 ps                   +13.7 ps
   hold, FF                        +9.4 ps                    +8.7 ps
   port registers, SS              32.7 ps                    23.5 ps (at most 33.3)
   clock slew, TT                  25.6 ps                    24.8 ps (at most 60)
   power, typical, workload        225.0 mW                   225.9 mW
   IR drop, VDD                    2.50%                      1.95% (13.7 mV)
   throughput (workload)           0.9153                     0.9153
   coverage, lines and branches    97.95%, 94.51%             97.98%, 94.64%
   mutants, all and control        29 of 30, 19 of 20         29 of 30, 18 of 20
   rtl points on random runs       268 of 105,233             539 of 105,410
   ==============================  =========================  =========================

The worst setup path at SS runs inside the walker's position map
(``u_cache_ctrl.u_map_first.s3_recip[7]`` to ``s4_y[59]``), and the worst hold
at FF from ``scan_in[2]`` into ``u_homography.u_div.held[0][37]``.

Two notes of the run need action or a record. The bench's twelve runs took
47 s in all ("over 40 s makes gatesim and mutants slow"); gate-level
simulation ended at 16,914 s and the mutants at 18,094 s, against 10,354 s
and 11,489 s in the release run of 16c3689, on a host that also ran layout
and CI work. Three mutants survived: bit 111 of the walker's pass bits (all
draw), ``plane_end`` of the walker's part generator (control draw), which
changes no output, and the ``chroma`` flag of the sample input (control
draw), which the case added to the ``resets`` run after this run (commit
2632012) catches on a hand-mutated copy.

The own checks of the project ran on the working checkout's build of the
same database (runs/frame_extent_slots.rst, Base layout), which the clone's
build equals: every one passed. The make target went on to run them in the clone after the sign-off; they were not waited for, since the working build is the same database.
