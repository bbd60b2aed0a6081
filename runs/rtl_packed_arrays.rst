=====================================================
The rtl check with five register arrays packed
=====================================================

Question
--------

Sign-off's rtl check pairs the registers of the final netlist with those of
its own reading of the RTL (Yosys with slang) by name, and proves each
paired next state. Two whole runs had failed it:

- commit e611b9c, element names (``s4_x[0][46]``): 1,168 registers failed
  or found no partner; with those listed under ``[[retimed]]`` (commit
  8a2f916) the check's random runs never moved what they feed;
- commit 78f13cd, array bits named as Yosys with slang names them and no
  list: 5,839 next states and 96 macro inputs failed (runs/rtl_array_names.rst).

In the second run every register without a partner lay in five arrays with
constant indexes, whose rows the check's reading and the netlist joined and
named differently (``term_line[21][46]`` against ``term_line[0][100]``),
and three unread bits of ``group_ux``; the next states that failed read
those registers. Synthesis warns of such arrays (SEQ-016) and names packed
vectors alike in every reading. The question was whether declaring the five
as packed vectors pairs every register, so that the check proves the netlist
with no list.

Scratch syntheses first
-----------------------

Before the RTL change, two settings of the synthesis that take a list of
register names were tried on the RTL of commit 71b9e88 in scratch
syntheses, with the list of the 34,766 register bits that Yosys with slang
reads from the RTL (tools/README.rst): both keep every listed register as
it stands, so the enables of those registers stay multiplexers rather than
leaf clock gates (85 to 93 gates, against 2,510), and the netlists grew from
about 108,000 to 145,834 to 150,776 cells and from 43,482 to about
46,900 um2. They were not laid out.

Change
------

Commit 77cffad declares ``term_line`` (mesh solver), ``bank_q`` (tap
crossbar), ``w_group`` (tag lookup), ``a2_product`` and ``a3_sum`` (fetch
address) as packed vectors; every use indexes them as before. The bench
passes 12 of 12 runs on it with the same figures as before (0.9153 samples
per lane cycle, 53,699 cycles). Commit bac765f names array bits as Yosys
with slang does in synthesis and in the equivalence reference; commit
b5a0e02 drops ``[[retimed]]`` and the rtl pending row, and names the ring
registers of the ring-to-core crossing ``u_ring_node.cfg`` as the netlist
now does.

.. table:: Synthesis and flow of commit b5a0e02 (whole run)

   ===========================  ==========================================
   figure                       value
   ===========================  ==========================================
   synthesized cells            108,053 (33,904 registers), 43,469 um2
   leaf clock gates             2,514 for 26,215 register bits
   flow setup WNS at SS         +8.7 ps (TNS 0)
   flow hold WNS at FF          +9.8 ps
   ===========================  ==========================================

Result
------

In the whole ``make signoff`` of commit b5a0e02 (runs/signoff_whole_r3.rst)
the rtl check passed 7 of 7 items after 3,513 s::

   PASS  rtl          7 of 7 items passed, 3513 s
         note: compared only with scan_en = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
         note: not a full proof: 534 of 104450 compare points rest on 20000 random cycles (g_lane[0].u_warp_lane.c_dy[10], g_lane[0].u_warp_lane.c_dy[11], g_lane[0].u_warp_lane.c_dy[12] and 531 more)

The check's list of points not proved (points.txt, 537 lines) was read and
counted: 534 next states undecided, and three registers of the RTL without
a partner, bits 16 to 18 of ``u_cache_ctrl.u_parts.group_ux[0]``, which
synthesis removes as unread. The undecided points are products and the
registers they feed: the multipliers of the homography (``u_mul.p``,
``mul_a``, ``mul_b``, 158 bits), the feature accumulator (``u_mul_dx``,
``u_mul_dy``, ``scaled_y``, ``op_weight``, ``set_near``, ``set_far``, 121),
the mesh solver (``u_mul_x``, ``u_mul_y``, ``s2_avg``, 66), both position
maps (``term_slope``, ``term_bend``, ``s2_square``, ``sum_p``, ``sum_q``,
``s4_over``, 91), ``u_lookup.t1_data`` (42), ``u_fetch.a3_sum`` (23),
``c_dy`` of the lane (13), and 20 more (``fq_push_entry``, ``key_select``,
``m_axi_araddr``, ``s3b_lo``, ``ck_pass``).

Weakness
--------

Those 534 points rest on the check's random runs alone, and random inputs
never start a frame of this design (``make probe-random-inputs``: the
lane's map stage never loads in eight seeds of 20,000 cycles from reset),
so the random runs may not have exercised the lane's and maps' points. The
project's equivalence proof (``make equivalence``), which proves the
routed netlist equal to the RTL at every output from reset, and the bench
on the final netlist (sign-off gatesim) cover them instead.
