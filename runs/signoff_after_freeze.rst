==============================================
Sign-off of the RTL changed after freeze
==============================================

Whole run of commit e611b9c
---------------------------

``make signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit e611b9c (the RTL changes of runs/rtl_after_freeze.rst; its layout is
that of run r1 there): the flow to GDS, the hand-off views, the whole
``signoff run signoff/tnr.toml -j 3 --record`` in both modes at every corner,
then the project's own scripts. It took 3 h 57 min, with a peak of 42.9 GB
in sign-off's own process while its rtl check ran; the machine had 40 GB of
swap added for it, since the rtl check alone had been killed for memory
before. Sign-off ended in SIGNOFF FAIL, 24 checks passed; every own script
passed.

.. table:: Verdict by check, whole run of commit e611b9c

   ============================================  ====================================================
   checks                                        result
   ============================================  ====================================================
   lock, size, design, bench, coverage,          pass
   mutants, gatesim (synthesized and final
   netlist), equiv, structure, crossings,
   placement, macros, grid, routing, power,
   drc, lvs, corners, parasitics, clocks, sdc,
   constrained, exceptions, goals
   slack                                         every timing item passes: setup at SS +5.5 ps
                                                 (``m_axi_arready`` to a clock gate's enable),
                                                 hold +8.0 ps at FF, +16.9 ps at SS; the check
                                                 fails only because the pending row for setup
                                                 at SS had nothing under it
   ir                                            fail: VDD drops 3.02% (21.2 mV, at most 3%) at
                                                 a clock leaf buffer in the top row of the
                                                 channel west of ``u_tap_xbar.g_bank[5]``; VSS
                                                 2.11%
   electrical                                    fail: one SE pin, of
                                                 ``u_homography.slot``, at 327.7 ps against the
                                                 320 ps slew limit at SS, in both modes
   rtl                                           open: ports, all 133 outputs, clocks and resets
                                                 of 25,254 registers and 2,612 macro inputs
                                                 proved equal to the RTL; 1,168 of 29,658
                                                 registers fail (806 whose next state differs
                                                 from the check's matching start states, 362
                                                 without a partner), in ``u_cache_ctrl``'s
                                                 lookup, coefficient FIFO, box FIFO and state,
                                                 ``u_xform_buf`` and the lane's transform
                                                 request and last map stage
   record                                        fails only on its pending row; the run wrote its
                                                 22 figures to runs/signoff.csv
   frozen, antenna, rebuilt, levels, faults      not applicable
   ============================================  ====================================================

Lines of the report::

   FAIL  electrical   11 of 13 items passed, 4569 s
         fail slew/func/SS: 1 pins over; worst u_homography.slot$_DFFE_PP_/SE 0.3277 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 4585 s
         fail pending/setup/func/SS: nothing fails under the pending row tnr:slack:setup/func/SS: remove the row
   FAIL  ir           1 of 2 items passed, 7731 s
         fail drop/VDD: 3.0227 % (at most 3), 21.2 mV at clkbuf_leaf_169__036209_ (285.606, 179.01)
   PASS  clocks       16 of 16 items passed, 9242 s
   OPEN  rtl          5 of 6 items passed, 11411 s
         fail registers: 1168 of 29658 registers' next states differ from the RTL: ...
   PASS  gatesim      24 of 24 items passed, 12925 s
   PASS  mutants      2 of 2 items passed, 13906 s
   SIGNOFF FAIL tnr (not signed off): 24 passed; failed: ir, slack, electrical, record; open: rtl

Main figures (runs/signoff.csv, written by this run): 106,965 synthesized
cells, 23,988 um2 of cells, 1.14 m of wire, 224.5 mW at the typical corner
with the workload's activity, setup +5.5 ps, hold +8.0 ps, 145,638 timed
ends, port registers within 28.6 ps of the mean of ``clk`` (at most
33.3 ps), clock skew 94.6 ps.

The rtl check's registers: the own equivalence proof of the same run
(``make equivalence``) proved the routed netlist equal to the RTL at its
outputs from reset, with registers not paired, and the bench passed on the
final netlist from random starts (gatesim). Synthesis joins registers that
are equal or complementary from reset on, which the rtl check cannot
follow. After this run the registers that it names were listed under
``[[retimed]]`` in signoff/tnr.toml, so that what they feed rests on the
check's random runs (see the rtl run below).

Causes and changes after the run (commit e02db2e)
-------------------------------------------------

- IR drop: the drop rose toward the top of each channel between the north
  SRAMs (1.0% at mid-height, 2.0 to 3.0% in the top 40 um), where a cell's
  current runs along M6 to the next M7 strap, 21.6 um apart. The M7 straps
  are now every 10.8 um; M7 still carries signals (16.9% used at global
  route before the change).
- SE slew: the scan_en leaves are grouped along the strips after the first
  global placement; placement later took ``u_homography.slot`` 200 um from
  its leaf, whose wire grew to 348 um. Before the leaves are sized, a load
  more than 60 um from the middle of its leaf now joins the nearest leaf
  (68 loads moved), and each leaf stands at the middle of its loads.

Run r2 (``make final`` at commit e02db2e, a clean clone): setup at SS
+4.0 ps, hold +23.3 ps at SS and +9.6 ps at FF by the flow, 137,254 routed
standard cells (24,015 um2), port registers -15.6 to +24.9 ps from the
mean, no overflow, no router violation.

Partial sign-off of commit e02db2e
----------------------------------

``signoff run signoff/tnr.toml --only lock,size,structure,equiv,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 3``
on the layout of run r2, and every own script (``make check-floorplan
check-layout check-cells check-clock-tree check-idle-power check-scan
check-xprop equivalence``).

.. table:: Verdict by check, partial run of commit e02db2e

   ============================================  ====================================================
   checks                                        result
   ============================================  ====================================================
   lock, size, structure, equiv, crossings,      pass
   placement, macros, grid, routing, power,
   drc, lvs, corners, parasitics, clocks,
   electrical, sdc, constrained, exceptions
   ir                                            pass: VDD 2.11% (14.7 mV) at a clock leaf buffer
                                                 near the north-east corner, VSS 1.65%
   electrical                                    pass: worst slew 278.2 ps at a scan_en buffer's
                                                 input (at most 320 ps)
   slack                                         every timing item passes: setup at SS +11.4 ps
                                                 (``u_feat_accum.far_v`` to ``op_weight_y``),
                                                 hold +9.1 ps at FF and +22.8 ps at SS; the check
                                                 failed only on the pending row for setup, which
                                                 has been removed since
   clocks                                        pass: port registers within 24.0 ps of the mean
                                                 of ``clk`` (at most 33.3 ps), skew 96.0 ps
   goals                                         error: the goal's figure comes from the bench,
                                                 which this run left out
   design, bench, coverage, mutants, gatesim,    not run: the RTL and synthesis are those of the
   rtl, record                                   whole run of commit e611b9c; the rtl check runs
                                                 on its own (below)
   ============================================  ====================================================

Lines of the report::

   PASS  electrical   13 of 13 items passed, 1459 s
   FAIL  slack        36 of 37 items passed, 1464 s
         fail pending/setup/func/SS: nothing fails under the pending row tnr:slack:setup/func/SS: remove the row
   PASS  ir           2 of 2 items passed, 1899 s
   PASS  clocks       16 of 16 items passed, 3796 s
   PASS  drc          3 of 3 items passed, 3817 s
   ERROR goals        0 of 1 items passed, 0 s
         error bench_samples_per_lane_cycle: this run measured no figure bench_samples_per_lane_cycle; ...
   SIGNOFF FAIL tnr (not signed off): 20 passed; failed: slack, goals; not run: design, bench, coverage, mutants, gatesim, rtl, ...

Figures of that run: 24,015 um2 of cells, 1.14 m of wire, 225.4 mW at the
typical corner, setup +11.4 ps, hold +9.1 ps.

The own scripts on the same layout all passed: utilization 55.4% of the
free core (placed 58.9%), 16 chains (2,221 to 2,222 and 577 flip-flops)
that all shift, 33,904 SE pins on the scan_en tree, SLVT 24.8% of 137,254
routed standard cells, the clock trees of both modes at both corners with
every flip-flop, gate and SRAM clock pin on them (worst clock-tree slew
64.6 ps), idle power 4.1 mW against 63.1 mW busy (6.5%), 14 of 14 outputs
known after reset, and the routed netlist proved equal to the RTL (69 s).
The CI's fault cases (floorplan, layout, equivalence, reset and scan) were
run on this layout too and each caught its fault.
