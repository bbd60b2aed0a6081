===============================================
Whole sign-off of commit b5a0e02: SIGNOFF PASS
===============================================

Run
---

``make signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` on a clean clone of
commit b5a0e02: the RTL with five register arrays packed (commit 77cffad,
runs/rtl_packed_arrays.rst), synthesis naming array bits as Yosys with
slang does (commit bac765f), and no ``[[retimed]]`` list and no pending row
(commit b5a0e02). Flow, constraints and outline are those of the whole run
of commit 8a2f916 (runs/signoff_whole_r2.rst). It ran synthesis and the
flow to GDS (about 7 minutes), the hand-off views one corner a session,
the whole ``signoff run signoff/tnr.toml -j 3 --record`` in both modes at
every corner, and the project's own scripts; 4 h 9 min wall in all, started
at 08:02.

Sign-off ended in SIGNOFF PASS: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record were not applicable (record writes
runs/signoff.csv under ``--record`` instead of comparing)::

   PASS  rtl          7 of 7 items passed, 3513 s
   PASS  slack        36 of 36 items passed, 6670 s
   PASS  ir           2 of 2 items passed, 12022 s
   PASS  gatesim      24 of 24 items passed, 12854 s
   PASS  drc          3 of 3 items passed, 13682 s
   PASS  mutants      2 of 2 items passed, 14249 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Figures by check, whole run of commit b5a0e02

   ============================================  ====================================================
   check                                         result
   ============================================  ====================================================
   lock, size, structure, placement, design,     pass
   grid, crossings, lvs, bench, parasitics,
   corners, macros, exceptions, constrained,
   sdc, routing, gatesim (synthesized and final
   netlist), goals
   rtl                                           pass, 7 of 7; 534 of 104,450 compare points rest
                                                 on the check's random runs (a note of the check;
                                                 runs/rtl_packed_arrays.rst)
   equiv                                         pass: 133 outputs, 33,906 next states, 2,612
                                                 macro inputs
   slack                                         pass, 36 of 36: setup at SS +12.2 ps
                                                 (``u_vertex_1`` read data to
                                                 ``u_feat_accum.sum_x[33]``), at TT +102.2 ps, at
                                                 FF +150.6 ps; hold +9.1 ps at FF
                                                 (``u_homography.u_div.held[3][58]`` to a scan
                                                 input), +14.1 ps at TT, +21.6 ps at SS; shift
                                                 mode setup +6.24 ns at SS
   electrical                                    pass: worst slew 275.5 ps at SS at a scan_en
                                                 buffer's input (at most 320 ps); worst load
                                                 8.8 fF (at most 23.0 fF)
   clocks                                        pass: port registers of ``clk`` within 30.8 ps of
                                                 the mean at SS (at most 33.3 ps), clock-pin slew
                                                 26.4 ps at TT (at most 60 ps), skew 89.9 ps
   ir                                            pass: VDD 1.97% (13.8 mV), VSS 1.49% (at most 3%)
   power                                         pass: 226.1 mW at TT with the workload's activity
                                                 (100% of 557,258 pins annotated), 189.3 mW of it
                                                 in the SRAMs' stated power
   drc                                           pass: 0 violations on 137 of 684 windows; 82,405
                                                 markers in 14 rules that stock blocks break too
   mutants                                       pass: 90% of all and 95% of control mutants caught;
                                                 survivors 0, 12, 27 and 102, the same four as
                                                 before (doc/verification.rst)
   coverage                                      pass: lines 97.56%, branches 94.07%
   frozen, antenna, rebuilt, levels, faults,     not applicable
   record
   ============================================  ====================================================

Main figures (runs/signoff.csv, written by this run): 108,025 synthesized
cells, 139,442 routed standard cells, 24,055 um2 of cells, 1.10 m of wire,
226.1 mW, setup +12.2 ps, hold +9.1 ps, 145,638 timed ends, 18 exceptions
covering 4,084 ends. Notes of the report that the figures rest on: the
SRAMs' timing views are typical only, so paths that touch them are
estimates; one set of RC rules serves both corners; the DRC deck ran on
137 of the die's 684 windows.

Own scripts of the same run
---------------------------

``make signoff`` exited 2: every own script passed but ``check-idle-power``,
which failed before judging power::

   window 35816.9 ns; registers annotated 32574 of 33904 (96.08%); input ports 307; cell pins 15
   FAIL activity: 96.08% of the registers found in the SAIF file, at least 99%

The workload's SAIF comes from the RTL in the simulator, which names array
bits by element, and ``scripts/saif_activity.py`` found 1,330 of the
netlist's registers under none of its names: those whose rows synthesis
joins into one register name (``u_feat_accum.u_div.held[0][...]`` for
rows 1 to 8). The script now also takes the synthesis's register record,
which gives each register's name in the source (commit after b5a0e02).
``make check-idle-power`` and ``make check-idle-power-fault`` with it, on
the same layout and SAIF: 33,901 of 33,904 registers annotated (99.99%;
``u_slowest.toggle``, ``u_pix_in.smp_valid`` and ``u_pix_out.out_ready``
have no bit of their own in the SAIF), idle 3.569 mW against 65.500 mW busy
in standard cells (5.4%, at most 15%), and the fault with every clock gate
open fails as it should (175.4%).

The others: utilization 55.7% of the free core at synthesis with scan
(placed 59.0%), 28 macros in their rows and orientations with no cell in a
halo, 456 signal pins on their edges, 16 chains (2,221 to 2,222 flip-flops
in chains 0 to 14, 577 in chain 15) that all shift on the final netlist,
33,904 SE pins and 2,517 clock gates on the scan_en tree, signal layers
ending at M7, supply pins on M9; the routed layout with 2 unconstrained
ends (none unbounded), no unmatched constraint, no placement, supply or
wiring fault, no router violation, flow slack setup +8.7 ps at SS and hold
+9.8 ps at FF; SLVT 18.8% of 139,442 routed standard cells; the clock trees
of both modes at both corners with every flip-flop, gate and SRAM clock pin
on them (flip-flops of ``clk`` 362.8 to 459.0 ps at SS, mean 381.0 ps; SRAM
clock pins 358.1 to 387.2 ps; worst clock-tree slew 66.5 ps); every control
output known after reset; and the routed netlist proved equal to the RTL
at its outputs from reset in 55 s.
