===========================================================
Whole sign-off of the revision at commit 455d3bf: SIGNOFF PASS
===========================================================

``make signoff-tnr_rev SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` ran on a clean
clone of commit 455d3bf: the base laid out from the RTL of commit 6fb4be6,
ECO 1 and ECO 2 on it, each synthesized like the synthesis before it
(runs/eco_timing.rst, ECO syntheses like the synthesis before them). The
clone's base and revision DEFs were byte for byte those of the working
build (SHA-256 f1e2f98f... and 70acdc14...). The layout took 24 minutes and
the sign-off 19,895 s (5 h 32 min) after it, alone on the host; the
sign-off process held about 40 GB resident with 6.5 GB of swap in use. The
configuration's own checks that the make goal runs after it (ECO moves,
clock gates and their planted faults) passed, and each planted fault
failed as it should.

The report's lines::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 81 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  structure    7 of 7 items passed, 151 s
   PASS  design       14 of 14 items passed, 280 s
   PASS  frozen       9 of 9 items passed, 500 s
           note: placement: frozen.except allows 1553 changes
           note: clock_tree: frozen.except allows 473 changes
   PASS  lvs          7 of 7 items passed, 790 s
   PASS  equiv        6 of 6 items passed, 1787 s
   PASS  crossings    6 of 6 items passed, 1824 s
   PASS  grid         7 of 7 items passed, 1866 s
   PASS  coverage     3 of 3 items passed, 3692 s
   PASS  bench        16 of 16 items passed, 4595 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 5126 s
           note: not a full proof: 539 of 105536 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 8193 s
   PASS  electrical   13 of 13 items passed, 9274 s
   PASS  parasitics   3 of 3 items passed, 9278 s
   PASS  slack        36 of 36 items passed, 9291 s
   PASS  corners      11 of 11 items passed, 9291 s
   PASS  macros       11 of 11 items passed, 9422 s
   PASS  ir           2 of 2 items passed, 16670 s
   PASS  gatesim      24 of 24 items passed, 17271 s
   PASS  exceptions   3 of 3 items passed, 18276 s
   PASS  constrained  19 of 19 items passed, 18279 s
   PASS  clocks       16 of 16 items passed, 18279 s
   PASS  sdc          21 of 21 items passed, 18279 s
   PASS  routing      6 of 6 items passed, 18917 s
   PASS  drc          3 of 3 items passed, 19074 s
           note: the deck ran on 137 of the die's 684 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 19895 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr_rev: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures, from the report and the run's timing reports
(build/signoff/tnr_rev): setup +14.6 ps at SS
(``g_lane[0].u_warp_lane.u_map.s3_recip[7]`` to ``s4_x[28]``), +108.2 ps at
TT, +149.0 ps at FF; hold +5.3 ps at FF
(``u_cache_ctrl.u_parts.plane_group_step[3]`` to ``u_pix_in.frm_cfg[519]``,
a scan path), +13.2 ps at TT, +19.6 ps at SS; shift mode setup +6.158 ns at
SS. Power 225.9 mW on the workload at TT. Static IR drop 1.95% on VDD
(13.7 mV) and 1.36% on VSS. DRC: no marker in the judged rules on the 137
windows, no wire, via, pin or cell of the database missing from the GDS.
Frozen: placement, clock tree, ports, pins, pin order, outline and the M8
and M9 straps unchanged outside the exception list, which names no
clock-tree cell; the cells_moved goal 537 (at most 1,495). Mutants: 29 of
30 caught in the all draw and 19 of 20 in the control draw; the survivors
are bit 111 of the walker's pass bits (all draw) and ``row_end`` of the
walker's part generator stuck at 1 in ``plane_end`` (control draw), the
same two kinds as in the base's whole run. The 22 figures of ``tnr_rev`` in
runs/signoff.csv are this run's.

An earlier whole run of commit cbc0b54, the same layout and configuration,
was stopped 3 h 40 min in at the end of a working session, after 24
passing checks, with routing, gatesim, drc and mutants still running. A
run before it, of commit fca1b11, failed crossings on the 20 bits of
BLEND_LIMIT's own ring register (``u_ring_node.blend_limit`` to
``u_cfg_snap.cfg_copy``); commit cbc0b54 lists that register in the
configuration's qualified crossing with the other ring registers, since it
is written under the same freeze.
