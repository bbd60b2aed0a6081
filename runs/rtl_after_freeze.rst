==========================================
RTL changes after freeze, for setup at SS
==========================================

The whole sign-off of commit df54940 (runs/signoff_release.rst) missed setup
at SS, and the flow of commit 97c00ff (runs/useful_skew.rst, run v5) still
missed it by 20.8 ps on three groups of paths that neither synthesis nor
useful skew could reach. Commit e611b9c changes the RTL for these three,
each for the path that the report names; nothing else in the RTL changed.

Changes
-------

.. table:: RTL changes of commit e611b9c and the paths that called for them

   =========================================  ===========================================  ==========================================
   path in the report (v5, flow, SS)          cause                                         change
   =========================================  ===========================================  ==========================================
   ``u_homography.xf_wr_cell`` into the        the write address of a transform SRAM was     ``tnr_homography`` counts the cell as its
   address of ``u_xform_0`` and ``u_xform_1``  the cell number divided by three and its      macro row and bank (``xf_wr_row``,
   (-20.8 ps; also the worst path of the       rest, computed in the cycle of the write      ``xf_wr_bank``); ``tnr_xform_buf`` takes
   whole sign-off of df54940, -19.6 ps)                                                      them as the write address
   ``u_cache_ctrl.u_fetch.u_bursts.count``     the count was ``count + push - pop``, with    ``tnr_walk_fifo`` keeps the count with
   behind ``m_axi_rvalid`` (-17.3 ps; a port   the pop from the input port after its         ``count + 1`` and ``count - 1`` in
   register, already at +25 ps of skew)        budget; the adder came after the pop          registers, so push and pop only select
   ``u_cache_ctrl.u_map_first.s5_x_over``      the low bits of the estimate times ``dq``     the product is taken from the stage-3
   and ``s5_y_over`` (-13.7 ps; the paths      were multiplied in the stage before their     registers beside the products' trees
   that they start had too little to spare     use                                           and the flag is registered in stage 4
   for useful skew)                                                                           (``s4_over``)
   =========================================  ===========================================  ==========================================

The frame's outputs are unchanged: the bench's twelve runs pass with the
same figures (``test=workload``: 53,699 cycles, 0.9153 samples per lane and
cycle), and every unit bench passes (``make unit``).

Run r1
------

``make final`` at commit e611b9c (eight threads, outline fixed at RTL
freeze). A clean clone of the same commit (the layout of the whole
sign-off below) gave the same figures.

.. table:: Flow figures of run r1 against run v5

   ======================================  =============  =============
   figure                                  v5 (97c00ff)   r1 (e611b9c)
   ======================================  =============  =============
   synthesized cells                       106,315        106,993
   of them registers                       33,918         33,904
   routed standard cells (taps aside)      136,760        136,415
   their area (um2)                        24,020         23,988
   setup at SS, WNS / TNS (ps)             -20.8 / -142   +1.6 / 0
   hold at SS / FF (ps)                    20.0 / 5.5     18.3 / 9.1
   port registers from the clock's mean    -10.6..+25.3   -11.1..+26.2
   router violations                       0              0
   ======================================  =============  =============

The worst setup path of r1 at SS runs from the input ``m_axi_arready``
through its buffer to the enable of a clock gate (+1.6 ps); the nearest
register ends are gates' enables too (+3.7 to +7.4 ps).
