==========================================
Whole sign-off of the layout of run r2
==========================================

Run
---

``make signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` on a clean clone of
commit 8a2f916, whose RTL, constraints and flow are those of commit e02db2e
(layout run r2 of runs/signoff_after_freeze.rst; the flow rebuilt it to the
same figures: 137,254 routed standard cells, 24,015 um2, setup +4.0 ps by
the flow). It ran the flow to GDS, the hand-off views one corner a session,
the whole ``signoff run signoff/tnr.toml -j 3 --record`` in both modes at
every corner, and the project's own scripts. It took 4 h 21 min (wall), with
a peak of 45.4 GB resident in the whole make (sign-off's own process about
40 GB while its rtl check ran) on the 47 GB host with 40 GB of swap added.

Sign-off ended in SIGNOFF OPEN: 27 checks passed, the rtl check is open on
its pending row, and frozen, antenna, rebuilt, levels, faults and record
were not applicable (record writes runs/signoff.csv under ``--record``
instead of comparing). ``make signoff`` exited 0: every own script passed.

.. table:: Verdict by check, whole run of commit 8a2f916

   ============================================  ====================================================
   checks                                        result
   ============================================  ====================================================
   lock, size, structure, placement, design,     pass
   grid, crossings, lvs, equiv, power, bench,
   parasitics, corners, coverage, macros,
   exceptions, constrained, sdc, routing,
   gatesim (synthesized and final netlist),
   drc, mutants, goals
   slack                                         pass, 36 of 36: setup at SS +11.4 ps
                                                 (``u_feat_accum.far_v`` to ``op_weight_y[12]``),
                                                 at TT +101.9 ps, at FF +143.8 ps; hold +9.1 ps at
                                                 FF, +14.6 ps at TT, +22.8 ps at SS; shift mode
                                                 setup +6.14 ns at SS
   electrical                                    pass: worst slew 278.2 ps at SS at a scan_en
                                                 buffer's input (at most 320 ps); worst load
                                                 10.0 fF (at most 23.0 fF)
   ir                                            pass: VDD 2.11% (14.7 mV) at a clock leaf buffer
                                                 near the north-east corner, VSS 1.65% (at most 3%)
   clocks                                        pass: port registers of ``clk`` within 24.0 ps of
                                                 the mean at SS (at most 33.3 ps), clock-pin slew
                                                 25.1 ps at TT (at most 60 ps), skew 96.0 ps
   power                                         pass: 225.4 mW at TT with the workload's activity
                                                 (100% of 552,584 pins annotated), 189.3 mW of it
                                                 in the SRAMs' stated power
   drc                                           pass: 0 violations on 137 of 684 windows; 83,384
                                                 markers in 15 rules that stock blocks break too
   mutants                                       pass: 90% of all and 95% of control mutants caught;
                                                 survivors 0, 12, 27 and 102, the same four as
                                                 before (doc/verification.rst)
   coverage                                      pass: lines 97.56%, branches 94.07%
   rtl                                           open: the check stopped with "nothing behind
                                                 [[retimed]] changed in the random cycles"
                                                 (``g_lane[0].u_warp_lane.u_map.x`` first); see
                                                 below
   frozen, antenna, rebuilt, levels, faults,     not applicable
   record
   ============================================  ====================================================

Lines of the report::

   PASS  ir           2 of 2 items passed, 4649 s
   PASS  slack        36 of 36 items passed, 2334 s
   PASS  electrical   13 of 13 items passed, 2324 s
   PASS  clocks       16 of 16 items passed, 6493 s
   OPEN  rtl          0 of 1 items passed, 10701 s
         error run: nothing behind [[retimed]] changed in the random cycles (g_lane[0].u_warp_lane.u_map.x[0], g_lane[0].u_warp_lane.u_map.x[10], g_lane[0].u_warp_lane.u_map.x[11] and 17 more); check the design's clocks and each reset's level [open: ...]
   PASS  gatesim      24 of 24 items passed, 12972 s
   PASS  drc          3 of 3 items passed, 14095 s
   PASS  mutants      2 of 2 items passed, 14771 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tnr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (runs/signoff.csv, written by this run): 106,965 synthesized
cells, 24,015 um2 of cells, 1.14 m of wire, 225.4 mW, setup +11.4 ps,
hold +9.1 ps, 145,638 timed ends, 18 exceptions covering 4,084 ends.

The rtl check
-------------

With the registers of ``[[retimed]]`` (signoff/tnr.toml), what they feed is
judged by the check's random runs (64 runs of 20,000 cycles with random
inputs) and must move in them. Nothing that they feed moved: the first
signals named are the outputs of the lane's map stage, which load only
while the lane advances on a frame. A frame's warp needs ring writes of a
valid configuration, a feature list read over AXI, a mesh solve of about
12,000 cycles and the transforms derived from it, then a pixel stream in
handshake; random inputs do not reach that within 20,000 cycles. The
check does not write out its stimulus, so the project's probe
``make probe-random-inputs`` (tests/random_inputs) runs the same kind of stimulus on the RTL: random
inputs on every port from reset, scan_en held at 0, 20,000 cycles of
``clk``, eight seeds, in the simulator. In each seed the block accepted 63
to 285 feature beats and 75 to 276 pixel beats, and the map stage's
output ``x`` never loaded (still unknown at the end, as it has no reset).
The probe ran on commit 131ff35, whose RTL is that of the run.

Without the list, the whole run of commit e611b9c (same synthesis)
proved the ports, all 133 outputs, the clocks and resets of 25,254
registers and 2,612 macro inputs equal to the RTL, and failed on 1,168 of
29,658 registers that synthesis joins with registers equal or
complementary from reset on, or whose next state it builds from what holds
in every state reachable from reset; the rtl check compares from matching
start states that need not be reachable. With the list, the check needs
random stimulus to reach the lane, which this design can't give it. The
item stays open in signoff/pending as a 'tool:' row, and the project's own
equivalence proof stands in.

Own scripts of the same run
---------------------------

All passed: utilization 55.4% of the free core at synthesis with scan
(placed 58.9%), 28 macros in their rows and orientations with no cell in
a halo, 456 signal pins on their edges, 16 chains (2,221 to 2,222
flip-flops in chains 0 to 14, 577 in chain 15) that all shift on the final
netlist, 33,904 SE pins and 2,517 clock gates on the scan_en tree, signal
layers ending at M7, supply pins on M9; the routed layout with 2
unconstrained ends (none unbounded), no unmatched constraint, no
placement, supply or wiring fault, no router violation, flow slack setup
+4.0 ps at SS and hold +9.6 ps at FF; SLVT 24.8% of 137,254 routed
standard cells; the clock trees of both modes at both corners with every
flip-flop, gate and SRAM clock pin on them (flip-flops of ``clk`` 358 to
462 ps at SS, worst clock-tree slew 64.6 ps); idle power 4.1 mW against
63.1 mW busy in standard cells (6.5%); every control output known after
reset; and the routed netlist proved equal to the RTL at its outputs from
reset in 71 s.
