Placement of the RTL
====================

The first placements of the real RTL ran on the outline of the first synthesis
(core 489.3 x 245.2 um, 55.8% of the free area), with the macro rows, pins,
grid, taps and scan chains of the floorplan scripts, and timing-driven global
placement at 666.7 ps. Timing is read at the SS corner on placement estimates,
with ideal clocks, the scan flip-flops in, 5% OCV and 20 ps of setup uncertainty.

Setup repair at placement
-------------------------

The stock placement stage buffers and sizes only for slew and load, so the first
run left the netlist's own long paths as they were:

.. code-block:: text

   g_lane[2].u_warp_lane.xf_outstanding  ->  g_lane[2].u_warp_lane.u_front_queue.head[33]   -326.0 (VIOLATED)
   u_clock_ctrl.pix_enable (activity of the lanes, crossbar and sample path)                   -314.0 (VIOLATED)
   u_cfg_snap.status_hold[22] (busy status)                                                    -287.1 (VIOLATED)

A setup repair after detailed placement, followed by legal placement again, was
added to the placement hook. Its first version ran without the platform's
barred cells, and 95,737 cells of the barred ``xp`` kinds came in; the floorplan
check now counts barred cells, and the hook bars them before it repairs.

.. table:: Placed timing at SS

   ========================  ==========  ==========  ==========  ============
   run                       WNS (ps)    TNS (ps)    hold (ps)   cells
   ========================  ==========  ==========  ==========  ============
   no setup repair           -326.0      -201,325    15.1        349,287
   repair, RTL of 22:45      -17.9       -352.1      16.6        not kept
   repair, barred cells      7.6         0.0         19.3        346,269
   repair, cells barred      -4.1        -17.7       15.2        346,972
   ========================  ==========  ==========  ==========  ============

The last row is the result: WNS -4.1 ps against the placement target of -33 ps.
The RTL changed between the runs, so the rows are not one netlist throughout.

Worst paths, RTL of 22:53
-------------------------

Ten endpoints fail, in two units:

- ``g_lane[0].u_warp_lane.u_map``: from ``m2_y[1][2]`` to ``y[13]`` and ``y[12]``
  (-4.1 ps), 16 cells with a carry chain of five full adders, in the last stage
  of the position evaluation.
- ``u_homography``: from ``h0_s1[0]`` to ``t1_num_a`` (-2.2 ps) and from
  ``t7_scale[19]`` into the partial products of ``u_edge_mul_1`` and
  ``u_edge_mul_2`` (-1.3 ps).

The closest met paths run from the transform macros' read data into
``u_xform_buf.rsp_data`` (the macro's 240 ps with its derate, then a response
multiplexer), and through the tag compare of ``u_cache_ctrl.u_lookup``.

Clean run of the CI targets
---------------------------

A run of ``make flow-ci`` from an empty build folder took the RTL of 23:25
(313,921 cells, 69,040 flip-flops; core 485.8 x 243.0 um). It passed every
check, and placed timing went back to WNS -73.6 ps, TNS -5,081 ps, hold 14.0 ps.

.. table:: Failing endpoints by unit, RTL of 23:25

   ==============================  =====  =========
   start -> end                    ends   worst ps
   ==============================  =====  =========
   u_xform_buf -> u_xform_buf      49     -73.6
   u_feat_accum -> u_feat_accum    67     -69.7
   g_lane[3] -> g_lane[3]          13     -49.1
   g_lane[2] -> g_lane[2]          29     -39.9
   port -> u_cache_ctrl            2      -37.1
   g_lane[1] -> g_lane[1]          28     -34.3
   u_cache_ctrl -> u_cache_ctrl    6      -32.6
   u_homography -> u_homography    66     -27.7
   u_tap_xbar -> u_tap_xbar        53     -25.1
   ==============================  =====  =========

The worst path runs from ``u_xform_buf.wb_valid`` to ``ce_in`` of transform
macro 0: 430 ps of arbitration logic in 18 cells, placed in the middle of the
die, and then 170 ps of eight repeaters to the macro at the north-west corner.
The floorplan table puts transform macros 0 and 1 at the west end of the north
row and 2 to 5 at the east end of the south row, so one arbiter cannot stand
near all six. A register stage for the macro controls at each group of macros,
in ``tnr_xform_buf``, removes the wire from the logic's cycle. The second group
is ``u_feat_accum.u_mul_dx``, a partial-product stage behind ``s2_weight``.

Density and congestion
----------------------

.. table:: Density by region, RTL of 22:53

   ===========  =========  ==========  =======
   region       free um2   cells um2   density
   ===========  =========  ==========  =======
   north row    10,721     5,489       51.2%
   south row    10,721     5,428       50.6%
   band west    23,479     14,096      60.0%
   band centre  26,288     16,220      61.7%
   band east    23,479     14,113      60.1%
   ===========  =========  ==========  =======

The three thirds of the middle band are held within 1.7 points of each other.
The macro rows are the top and bottom 42 um, channels included. The congestion
estimate after the first global placement (doc/congestion.png) is even over the
band, with a warmer patch under the read port at the middle of the north edge.

Checks and run times
--------------------

The floorplan check passes on the placed DEF: utilization, keep-outs, pin sides,
macro rows and orientation, 16 chains (15 of 4,650 or 4,651 flip-flops and a
ring chain of 577), chain ends, the scan_en tree, layers, SLVT share (10.9%) and
barred cells. Each of its three broken copies fails. The sign-off early run
passes lock, placement taps, constrained, exceptions and sdc in both modes.

.. table:: Run times (8 threads)

   ==============  =======
   step            time
   ==============  =======
   synthesis       18 s
   floorplan       18 s
   placement       169 s
   sign-off early  616 s
   flow-ci, clean  921 s
   ==============  =======

Not run yet: the clock tree, hold repair with propagated clocks, global and
detailed routing (so no overflow or DRC count), the fast corner, and timing of
the shift mode in the flow.
