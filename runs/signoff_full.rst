=====================================
First whole sign-off of the layout
=====================================

``signoff run signoff/tnr.toml -j 3`` ran in full on the routed layout of
commit 58841d6 (RTL frozen there), with the configuration and testbench of
commit 19a0e41. It took 132 minutes and ended in SIGNOFF FAIL with 17
checks passed.

.. table:: Verdict by check

   ==============================================  =================================================
   checks                                          result
   ==============================================  =================================================
   lock, size, design, placement, lvs, grid,       pass
   electrical, corners, coverage, macros, bench,
   routing, exceptions, constrained, sdc, drc,
   goals
   slack                                           fail: setup at SS -40.7 ps, 127 of 72,702 ends,
                                                   TNS -2,433 ps; hold +8.4 ps at FF
   clocks                                          fail: port skew at SS 35.2 ps (limit 33.3 ps),
                                                   42 of 442 port registers
   rtl, structure, crossings, equiv, power, ir,    could not run: the netlist written from the DEF
   gatesim (final netlist), parasitics             named 1,619 scan enable buffers and their nets
                                                   alike, which the netlist reader refuses
   mutants                                         27 of 30 and 19 of 20 caught; failed only because
                                                   the pending list of that commit still held the
                                                   mutant row
   record                                          no row in runs/signoff.csv yet
   frozen, antenna, rebuilt, levels, faults        not applicable
   ==============================================  =================================================

Lines of the report::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.04072 ns (at least 0), u_mesh_solver.u_vertex_1.u_macro/rd_out[7] to u_feat_accum.sum_x[37]$_DFF_P_/D; 127 of 72702 endpoints miss, by 2.433 ns in all
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.035201 ns (at most 0.033335), u_feat_in.word_data[34]$_DFFE_PP_/CLK at 0.403, mean 0.3678; 42 of 442 port registers over
   PASS  drc          3 of 3 items passed
         note: the deck ran on 137 of the die's 684 windows; --seed draws others
         note: 77738 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed

Main figures: 108,260 synthesized cells (33,918 registers), 140,021 placed
standard cells of 24,210 um2, die 357.48 x 180.36 um, wire length 1.12 m
with 1.41 million vias, no router or DRC violation, lines 97.5% and
branches 94.1% covered, mutants 90% and 95%. Hold at FF was 8.4 ps in both
modes and setup in shift mode 6.19 ns at SS.

Fixes that followed
-------------------

- The scan enable tree's nets got names of their own (commit 6ccf0bc). On
  the next layout the structure check passed (8 constant ARLEN bits listed
  with their reason) and equiv passed; the other netlist checks were run
  again as recorded in the README.
- The SRAM clocks and the port registers were balanced in the tree
  (runs/sram_clocks.rst): setup at SS -19.6 ps, 91 ends, hold +8.7 ps,
  electrical 13 of 13.
- The mutant row was removed from the pending list (commit e50bb9f).

Not run: power and static IR drop on a readable netlist within this
record, and the record check, which needs a run with ``--record``.
