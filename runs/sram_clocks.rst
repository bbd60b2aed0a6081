=========================
SRAM clocks and port skew
=========================

Sign-off on the routed layout of commit 58841d6 missed setup at SS by 40.7 ps
(127 ends, TNS -2,433 ps) and port skew at SS by 1.9 ps. Both came from the
clock tree. The worst path ran from ``u_mesh_solver.u_vertex_1.u_macro/rd_out[7]``
into ``u_feat_accum.sum_x[37]``, and the SRAM's clock pin arrived at 438.6 ps
against 330.7 ps at the capturing register. The 42 port registers over the limit
were all ``u_feat_in.word_data`` bits. The runs below use the RTL of commit
19a0e41, which is that of 58841d6, and the same placement, so that only the
clock stage and what follows it differ.

Causes
------

The tree was built without the SRAMs. Each SRAM then got a buffer beside its
clock pin on one of the six nearest nets of its clock, scored by slack at the
tree stage, before any repair. The nets near an SRAM are mostly leaf nets, so
an SRAM was clocked after its registers more often than before them: at the
tree stage ``u_xform_0`` came at 496 ps and ``u_xform_2`` at 460 ps against a
register mean of 407 ps, and the vertex SRAMs at 420 ps and 454 ps.

The ``word_data`` registers sit behind five leaf clock gates
(``clockgate$_794`` to ``clockgate$_798``) that the tree builder hung on the
leaf net ``clknet_leaf_11_clk`` instead of on a trunk. Their clock came 41 ps
after the mean at the tree stage and 35.2 ps after it at sign-off. No other
gate of ``clk`` strayed more than 33 ps, and the repairs after the tree moved
these registers by less than 10 ps.

Fix
---

The SRAM clock pins now stay on their nets when the tree is built. The tree
builder balances them with the registers, and gives each SRAM a leaf buffer of
its own (BUFx12f). On this placement that alone put the registers of ``clk``
within 389 to 410 ps, the port registers within -6 to +11 ps of the mean, and
the SRAMs up to 15 ps after the mean of their registers, at the tree stage
before any repair. The ``word_data`` registers came with the rest.

After the tree the flow then clocks each SRAM at or up to 20 ps
(``TNR_SRAM_CLOCK_LEAD``) before the mean arrival of the registers that it
talks to, those that drive its inputs and those that its outputs reach in the
same cycle. The input of its leaf buffer moves to the net of its branch that
brings the clock into that window. Nets within 40 um are ranked by the arrival
at their nearest pin, and the six best are timed. Within the window the clock
goes where the setup slack at the SRAM's inputs equals that behind its outputs,
because an earlier clock helps the read paths and hold at the inputs and costs
setup on the writes. The taps lie 20 to 30 ps apart, so the leaf buffer is
then sized from BUFx6f to BUFx24 to trim the rest. Hold repair adds what the
inputs still need.

A leaf clock gate whose registers lie more than 12 ps (``TNR_GATE_SKEW``)
from the mean would move up its branch in the same way. With the SRAMs in the
tree none did.

The new tree also changed where the router ran the ``scan_en`` leaves, and on
the first run (t1) one leaf of 24 SE pins had a 386 ps edge at SS, over the
pins' 320 ps limit, which failed sign-off's electrical check. The flow times
SE pins under case analysis and never saw it. After the tree the flow now
lifts the case analysis on ``scan_en``, gives every leaf with an edge over
150 ps at the slow corner (placed wires) a BUFx12f, and sets it again. 78 of
the leaves got one, and the worst SE edge after routing fell to 255 ps.

Each stage's reports now include ``clock_arrivals.txt``: the arrival of the
registers, the port registers against the mean, and for each SRAM its clock,
the mean of its registers, the hold at its inputs and the setup at its inputs
and behind its outputs.

Runs
----

.. table:: Runs on the placement of commit 19a0e41, flow figures after the routed repair

   =====  ===========================================  =========  ==========  =========  ============
   run    SRAM clocks                                  WNS (ps)   TNS (ps)    hold (ps)  port regs
   =====  ===========================================  =========  ==========  =========  ============
   base   off the tree, six nearest nets               -42.7      -2,846      9.0        -11 to +33
   t1     in the tree, 10 ps before the mean           -25.5      -827        9.1        -18 to +23
   t2     in the tree, even slack, no upper bound      -24.3      -553        8.4        -17 to +19
   t3     in the tree, even slack in the window        -32.9      -1,749      2.9        -17 to +18
   t5     t3 with the leaf buffer sized                -33.3      -1,389      8.8        -18 to +21
   t6     t5 with the ``scan_en`` leaves sized         -25.5      -1,344      6.2        -16 to +20
   =====  ===========================================  =========  ==========  =========  ============

The port register figures are against the mean of all registers, on the flow's
own extraction at the slow corner. The base run is the layout in
``build/flow`` that sign-off judged. t2 left several SRAMs up to 9 ps after
their registers, which the window of t3 forbids. The spread between t2, t3 and t6
is the repair's own, as noted in Tools (Notes): the worst ends are the same
multiplier and address paths in each.

.. table:: Sign-off of the base layout against t1 and t6 (``--only slack,clocks,electrical``)

   ============================  ===========  ===========  ================
   figure                        base         t1           t6
   ============================  ===========  ===========  ================
   setup WNS at SS (ps)          -40.7        -27.7        -19.6
   setup TNS at SS (ps)          -2,433       -645         -804
   failing setup ends            127          54           91
   hold WNS at FF (ps)           8.4          not kept     8.7
   register clocks at SS (ps)    357 to 413   not run      338 to 376
   port registers at SS (ps)     up to +35.2  not run      -10.0 to +23.6
   electrical                    pass         fail (SE)    pass
   ============================  ===========  ===========  ================

The t1 sign-off was stopped once electrical had failed. The register and port
figures of t6 are read from sign-off's timing tables of the SS corner
(``build/be/signoff_t6``), against the mean of 351.9 ps; 0 of its 442 port
registers are over 33.3 ps.

.. table:: SRAM clocks of t6 after the routed repair (flow, slow corner for setup, fast for hold)

   ============================  ===========  ===========  =========  =========  ===========
   SRAM                          clock        registers    hold in    setup in   setup out
   ============================  ===========  ===========  =========  =========  ===========
   ``u_feat_in.u_flist_0``       384.6        376.2        29.6       84.7       102.4
   ``u_feat_in.u_flist_1``       384.8        376.2        28.6       88.1       101.3
   ``u_feat_in.u_flist_2``       370.6        376.2        18.7       46.7       144.6
   ``u_feat_in.u_flist_3``       370.1        376.2        20.3       75.2       144.1
   ``u_mesh_solver.u_vertex_0``  363.8        377.6        15.7       89.7       -6.1
   ``u_mesh_solver.u_vertex_1``  363.8        377.6        15.7       78.6       -5.5
   ``u_tap_xbar``, 16 banks      372.0-382.7  379.5-380.9  18.8-40.6  56.8-99.3  231.4-359.2
   ``u_xform_buf.u_xform_0``     371.7        372.9        21.3       -19.0      96.5
   ``u_xform_buf.u_xform_1``     368.1        372.9        19.1       -11.8      101.0
   ``u_xform_buf.u_xform_2``     364.5        373.0        20.1       15.3       72.3
   ``u_xform_buf.u_xform_3``     368.8        373.0        18.3       3.1        70.6
   ``u_xform_buf.u_xform_4``     374.2        373.0        19.2       8.8        232.7
   ``u_xform_buf.u_xform_5``     374.2        372.9        23.1       7.2        234.9
   ============================  ===========  ===========  =========  =========  ===========

Times are in ps. The vertex SRAMs now lead their registers by 14 ps, and their
read paths into ``u_feat_accum.sum_x`` and ``sum_y`` miss by 5 to 6 ps in the
flow and by 4.5 ps at sign-off, against 40.7 ps before.

Remaining misses
----------------

At sign-off on t6 the setup misses at SS are paths with 500 ps or more of
logic in one cycle, which the routed repair cannot shorten further:

.. table:: Worst setup ends of t6 at SS, by register

   ============================================  ========  ====  ==========================================
   end                                           slack     ends  start
   ============================================  ========  ====  ==========================================
   ``u_xform_buf.u_xform_0.u_macro/addr_in``     -19.6 ps  7     ``u_homography.xf_wr_cell[8]``
   ``u_feat_accum.u_mul_dx.p``                   -18.9 ps  7     ``u_feat_accum.op_weight[3]``
   ``u_homography.g_mul[1].u_mul.p``             -18.9 ps  18    ``u_homography.mul_a[1][8]``
   ``u_cache_ctrl.u_fetch.u_bursts.count``       -17.7 ps  2     port ``m_axi_rlast``
   ``g_lane[0].u_warp_lane.u_map.s5_x_over``     -16.2 ps  1     ``u_map.s4_dq[1]``
   ``g_lane[0].u_warp_lane.u_map.s5_y_over``     -16.2 ps  1     ``u_map.s4_dq[1]``
   ``u_feat_accum.u_mul_dy.p``                   -14.4 ps  4     ``u_feat_accum.op_weight_y[3]``
   ``u_homography.mul_a[0]``                     -13.9 ps  2     ``u_homography.right_lower[0]``
   ``u_mesh_solver.u_mul_x.p``                   -13.7 ps  8     ``u_mesh_solver.term_line[19][34]``
   ``u_xform_buf.u_xform_1.u_macro/addr_in``     -13.6 ps  4     ``u_homography.xf_wr_cell[8]``
   ``clockgate$_4``                              -13.1 ps  1     port ``m_axis_pix_tready``
   ``u_homography.g_mul[0].u_mul.p``             -12.2 ps  5     ``u_homography.mul_a[0][1]``
   ``u_mesh_solver.u_mul_y.p``                   -10.9 ps  6     ``u_mesh_solver.term_line[19][35]``
   ============================================  ========  ====  ==========================================

The transform SRAM address is computed from ``xf_wr_cell`` in 330 ps of logic
and crosses about 110 ps of wire to the north row; the SRAM is clocked at the
mean of its registers, the latest that the rule allows, and ``xf_wr_cell``
itself is clocked 13 ps after the mean of all registers. The products of the multipliers in
``u_feat_accum``, ``u_homography`` and ``u_mesh_solver`` and the over-range
flags of the position map take 500 to 545 ps of logic. The input
``m_axi_rlast`` has 337 ps of the period after its budget of 330 ps, of which
the burst count's logic takes 176 ps, and the enable of ``clockgate$_4`` from
``m_axis_pix_tready`` is timed against the gate's own clock pin near the root
of the tree. These need the RTL (a register stage, or an address and a flag
computed a cycle earlier) and are listed as pending.

Not checked
-----------

- ``u_feat_in.u_flist_0`` and ``u_flist_1`` stay about 8 ps after their
  registers: no net within 40 um of their leaf buffers comes earlier, and their
  reads have about 100 ps of slack.
- The taps are chosen on placed wires at the tree stage, before the repairs;
  the routed arrivals differ by a few ps.
- A leaf clock gate was not moved in any of these runs, so that step has run
  only as far as its check.
