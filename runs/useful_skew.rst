===========================================
Synthesis goal and useful skew
===========================================

The whole sign-off of commit df54940 (runs/signoff_release.rst) missed setup
at SS by 19.6 ps on 91 ends: the products of the one-cycle multipliers of
``u_homography``, ``u_mesh_solver`` and ``u_feat_accum``, the position map's
over-range flags, the transform SRAM address and the burst count behind
``m_axi_rvalid``. The RTL stays frozen; these runs change synthesis and the
clock tree only. Each used the RTL of commit 58841d6.

Causes
------

- Synthesis built the multipliers for about 800 ps. Its estimate missed the
  clock by 131 ps on one path of the position map's first stage (FLOW-042 in
  ``synth.log``), and under the balanced goal it then let every other path
  miss by as much: its operator table (``estimate.txt``) gave the products
  of 26 x 18 and 16 x 14 bits outputs at 814 and 795 ps. Leaving that one
  path out of the synthesis constraints only moved the note to the next path
  (-128 ps in the warp lane), so the cause is the goal, not the path.
- Every failing register of the probe of run ``sp`` below (a script that
  times each failing register's paths in and out on the routed database)
  had 75 to 430 ps to spare on the paths that it starts: a later clock at
  those registers costs nothing.

Changes
-------

- Synthesis aims for speed (``tools/synth.tcl``): 106,315 cells and
  43,332 um2 against 108,288 and 43,482 um2; the worst estimated path is
  103 ps over, on the homography multiplier.
- After the tree, and again on the routed design before the routed repair,
  registers within 5 ps (10 ps routed) of missing setup get a clock buffer
  of their own on their leaf net, round by round, as long as the paths that
  they start keep 20 ps after the buffer's delay of about 15 ps
  (``flow/scripts/useful_skew.tcl``). Registers on port paths may move only
  to 25 ps after the mean of their clock, since sign-off holds them within
  33.3 ps of it. The scan paths into the delayed registers are then repaired
  for hold with ``scan_en`` held at 1, since sign-off times them in shift.
- An input whose buffer a repair had taken (``m_axis_pix_tready``, seen as
  a sign-off electrical failure of run ``sk``) gets a buffer again after the
  placement and the tree repairs (``flow/scripts/port_buffers.tcl``).
- The core stays at the outline fixed at RTL freeze, 355.32 x 178.20 um; the
  new netlist is 55.3% of the free core.

Runs
----

.. table:: Slow-corner setup by the flow after the routed repair (ps), and hold at FF

   ======  =====================================================  ========  =========  ========
   run     change                                                 WNS       TNS        hold FF
   ======  =====================================================  ========  =========  ========
   base    commit df54940, the layout that sign-off judged        -25.5     -1,344     6.2
   sp      synthesis for speed (6 threads, outline from netlist)  -18.8     -436       9.2
   sk      sp with skew after the tree, port registers left out   +0.4      0          5.3
   v2      committed: 8 threads, fixed outline, as sk              -33.9     -473       9.0
   v4      v2 with routed skew, port registers to +15 ps,          -37.1     -199       6.1
           port buffers
   v5      v4 with a 15 ps step, 20 ps kept, four rounds,          -20.8     -142       5.5
           port registers to +25 ps (commit 97c00ff)
   ======  =====================================================  ========  =========  ========

Sign-off ``--only slack,clocks,electrical`` on run ``sk``: setup at SS
+5.4 ps (worst path into ``u_cache_ctrl.u_map_first.s4_x``), hold +1.7 ps
at FF (``u_homography.c_kept`` into a transform SRAM's data), clocks 16 of
16, electrical 12 of 13 (``m_axis_pix_tready`` had lost its buffer). No
sign-off has run on v5.

The spread between sk and v2 is placement's own: sk ran on six threads with
the outline that the new netlist would have had (354.56 um wide), v2 on
eight with the fixed one, and the first-stage registers of the position map
and the burst count came out 25 to 34 ps short in v2 only.

Remaining misses of v5 (flow, slow corner): the transform SRAM address from
``u_homography.xf_wr_cell`` (-20.8 ps, into ``u_xform_0`` and ``u_xform_1``),
the burst count of ``u_cache_ctrl.u_fetch.u_bursts`` behind ``m_axi_rvalid``
(-17.3 ps; a port register, already 25 ps late) and
``u_cache_ctrl.u_map_first.s5_x_over`` (-13.7 ps; the paths that it starts
have too little to spare). A later clock at the transform SRAMs was tried
(a buffer in front of the SRAM's clock pin): the smallest buffer of the
tree's family moved it by about 30 ps (to 420 ps against its registers at
395 ps at the tree stage), past the mean of its registers that its 50 ps of
hold allows, so it was taken back and the step removed. These
three need the RTL: the SRAM row and bank of the cell carried as counters
beside ``xf_wr_cell``, the FIFO count updated from precomputed neighbours,
and the map's flag computed a stage earlier.

Not checked: hold in shift on v5 (sign-off has not run on it); the useful
skew's effect on idle power and on the clock tree figures of the own scripts.
