==========================================================
Whole sign-off of the revision at commit cbc0b54 (stopped)
==========================================================

``make signoff-tnr_rev SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` ran on a clean
clone of commit cbc0b54: the base laid out from the RTL of commit 6fb4be6,
ECO 1 and ECO 2 on it, each synthesized like the synthesis before it
(runs/eco_timing.rst, ECO syntheses like the synthesis before them). The
clone's base, ECO 1 and revision DEFs were byte for byte those of the
working build. The sign-off started at 00:37 and was stopped at the end of
the working session, 3 h 40 min in, while gate-level simulation, routing,
DRC and mutants were still running. It gave no verdict and wrote no figure
to runs/signoff.csv, so the revision is not signed off.

A first whole run of commit fca1b11 had been stopped after 30 minutes: its
crossings check failed on the 20 bits of BLEND_LIMIT's own ring register
(``u_ring_node.blend_limit`` to ``u_cfg_snap.cfg_copy``), which ECO 2 now
holds outside ``u_ring_node.cfg``. That register is written under the same
freeze as the other ring registers (``write_refused`` includes ``freeze``),
so commit cbc0b54 lists it in the configuration's qualified crossing with
them.

The report's lines up to the stop::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 151 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  design       14 of 14 items passed, 283 s
   PASS  frozen       9 of 9 items passed, 507 s
           note: placement: frozen.except allows 1553 changes
           note: clock_tree: frozen.except allows 473 changes
   PASS  lvs          7 of 7 items passed, 739 s
   PASS  crossings    6 of 6 items passed, 1368 s
   PASS  equiv        6 of 6 items passed, 3337 s
   PASS  macros       11 of 11 items passed, 4730 s
   PASS  electrical   13 of 13 items passed, 4839 s
   PASS  parasitics   3 of 3 items passed, 4842 s
   PASS  slack        36 of 36 items passed, 4859 s
   PASS  corners      11 of 11 items passed, 4859 s
   PASS  coverage     3 of 3 items passed, 5520 s
   PASS  bench        16 of 16 items passed, 5720 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 6208 s
           note: not a full proof: 539 of 105536 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 8415 s
   PASS  exceptions   3 of 3 items passed, 10288 s
   PASS  constrained  19 of 19 items passed, 10289 s
   PASS  clocks       16 of 16 items passed, 10290 s
   PASS  sdc          21 of 21 items passed, 10290 s
   PASS  ir           2 of 2 items passed, 11177 s

Not reached: routing, gatesim, drc and mutants, and the goals and record
that follow them. rebuilt, levels and faults have nothing to judge in this
configuration, as in the base's runs.

Figures read from the run's timing reports (build/signoff/tnr_rev/timing):
setup +14.6 ps at SS (``g_lane[0].u_warp_lane.u_map.s3_recip[7]`` to
``s4_x[28]``), +108.2 ps at TT, +149.0 ps at FF; hold +5.3 ps at FF
(``u_cache_ctrl.u_parts.plane_group_step[3]`` to ``u_pix_in.frm_cfg[519]``,
a scan path), +13.2 ps at TT, +19.6 ps at SS; shift mode setup +6.158 ns at
SS. The static IR drop of VDD was 1.95% (13.7 mV), and the frozen check
passed on placement, clock tree, ports, pins, pin order, outline and the
M8 and M9 straps, with no clock-tree cell in the exception list.

The run shared the host for its first 45 minutes with the recording run of
``tnr_eco1`` (runs/eco_timing.rst, Recorded figures of ECO 1 on the new
base), and its sign-off process held about 31 GB resident with 19 GB of
swap in use.
