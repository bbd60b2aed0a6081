=======================================================
The rtl check under the array names of Yosys with slang
=======================================================

Question
--------

Sign-off's rtl check pairs the registers of the final netlist with those
of its own reading of the RTL (Yosys with slang) by name. In the whole run
of commit e611b9c, 8,609 RTL registers and 4,446 netlist registers found
no partner, and 1,168 next states failed; the netlist named the bits of
unpacked arrays by element (``s4_x[0][46]``), where the check's reading
has ``s4_x[46]``. The synthesis can name array bits as Yosys with slang
does (the array option ``bits`` of its reader; tools/README.rst). The
question was whether that pairs every register, so that the check proves
the whole netlist with no ``[[retimed]]`` list and no random runs.

Runs
----

Commit 5934963 switched the synthesis and the equivalence reference to
those names; commit 59871fc dropped ``[[retimed]]`` and the pending row.

.. table:: Synthesis and layout under the two namings (same RTL, same flow)

   ===========================  =====================  =====================
   figure                       element names          slang names
                                (whole run 8a2f916)    (run of 78f13cd)
   ===========================  =====================  =====================
   synthesized cells            106,993                107,596
   registers                    33,904                 33,904
   synthesized area             43,382 um2             43,466 um2
   flow setup WNS at SS         +4.0 ps                +7.0 ps
   flow hold WNS at FF          +9.6 ps                +6.6 ps
   router DRC, overflow         0, 0                   0, 0
   make equivalence             pass, 71 s             pass, 61 s
   ===========================  =====================  =====================

The slang-named layout has 135,751 standard cells besides taps and fill
and 23,966 um2 (``scripts/check_cells.py``, SLVT 24.9%). ``make
check-layout`` passed on it.

The whole ``make signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` on a clean
clone of commit 59871fc was stopped after 41 minutes, when crossings
failed: the ring-to-core ``[[crossing]]`` named ``u_ring_node.regs``,
and under the new names the netlist calls those registers
``u_ring_node.cfg`` (the output port that the struct drives straight), so
992 crossings were unlisted. With the entry renamed (commit 78f13cd),
``signoff run --only crossings`` on that layout passed 6 of 6.

The whole ``make signoff`` on a clean clone of commit 78f13cd was started
at 04:06 and stopped at 06:35, after the rtl check had failed; the
remaining checks (ir, gatesim, drc, mutants, routing, goals, record) and
the project's own scripts did not run to an end, and no report.json was
written. Lines of its log::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  design       14 of 14 items passed, 168 s
   PASS  crossings    6 of 6 items passed, 374 s
   PASS  lvs          7 of 7 items passed, 906 s
   PASS  equiv        6 of 6 items passed, 1204 s
   PASS  grid         7 of 7 items passed, 1258 s
   PASS  bench        16 of 16 items passed, 3154 s
   PASS  coverage     3 of 3 items passed, 3530 s
   PASS  electrical   13 of 13 items passed, 3597 s
   PASS  parasitics   3 of 3 items passed, 3602 s
   PASS  slack        36 of 36 items passed, 3612 s
   PASS  corners      11 of 11 items passed, 3612 s
   PASS  macros       11 of 11 items passed, 3621 s
   PASS  power        4 of 4 items passed, 6346 s
   FAIL  rtl          4 of 6 items passed, 6917 s
         fail registers: 5839 of 33120 registers' next states differ from the RTL: u_cache_ctrl.u_fetch.a2_product[1][0], ... and 5834 more
         fail macros: 96 of 2612 macro inputs differ from the RTL: u_mesh_solver.u_vertex_1.u_macro/wd_in[0], ... and 91 more
         note: 787 registers of the RTL have no partner: u_mesh_solver.term_line[21][46], ... and 782 more
         note: 768 registers of the final netlist have no partner: u_cache_ctrl.u_fetch.a2_product[0][15], ... and 763 more
   PASS  exceptions   3 of 3 items passed, 8161 s
   PASS  constrained  19 of 19 items passed, 8162 s
   PASS  clocks       16 of 16 items passed, 8163 s
   PASS  sdc          21 of 21 items passed, 8163 s

The rtl check's points
----------------------

The check's list of points that are not proved (points.txt, 7,969 lines)
was read and counted by kind and register:

.. table:: Points not proved, slang names (run of 78f13cd)

   =========================  =====  ===============================================
   kind                       count  registers (most first)
   =========================  =====  ===============================================
   next state unmatched       5,763  ``u_lookup.tag_line`` 3,584, ``tag_use`` 1,536,
                                     ``tag_valid`` 256, ``u_tap_xbar.return_data``
                                     140, ``u_mesh_solver.term_line`` 96, the rest
                                     below 33 each
   next state differs         76     ``u_tap_xbar.bank_q`` 60, ``u_fetch.a2_product``
                                     15, ``u_lookup.w_group`` 1
   next state undecided       479    products of the homography, the feature
                                     accumulator and the maps (``u_mul.p``,
                                     ``mul_a``, ``mul_b``, ``term_slope``)
   macro input unmatched      96     ``wd_in`` of both vertex-store macros (48
                                     bits each)
   RTL register, no partner   787    ``term_line`` 672, ``bank_q`` 60, ``a3_sum``
                                     21, ``w_group`` 16, ``a2_product`` 15,
                                     ``group_ux`` 3
   netlist register, no       768    ``term_line`` 672, ``bank_q`` 60, ``a3_sum``
   partner                           21, ``a2_product`` 15
   =========================  =====  ===============================================

The unpaired registers show where the two readings part: for
``term_line`` (``logic [47:0] term_line [TERM_TAPS]``) the check's
reading names row 21, bit 46 as ``term_line[21][46]``, while the netlist
joins rows and names bits as ``term_line[0][100]``; ``bank_q``,
``a3_sum`` and ``a2_product`` likewise. Which arrays the reading of Yosys
with slang turns into memories, and how it joins their rows, is not what
the synthesis's emulation of it decides for these arrays.

Outcome
-------

Under the names of Yosys with slang the check fails on 5,839 next states
and 96 macro inputs, against 1,168 next states under element names (whole
run of e611b9c). Commits 81bbdad (synthesis and equivalence reference) and 5bc40e0
(``[[retimed]]``, the crossing entry and the pending row) returned them to
those of the recorded whole run of commit 8a2f916, whose layout stands.
Two attempts have now missed the rtl check: the ``[[retimed]]`` list
(random runs that can't reach the lane) and these names. What a third
would need is a reading of the RTL whose register names match the check's
for every array: the check's own naming for each array of the RTL, taken
from its reading, against the synthesis's register record; that has not
been done.
