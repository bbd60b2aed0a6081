Setup repair within reach
=========================

With two lanes and leaf clock gates, placed timing stood at WNS -47.8 ps on the
RTL of 23:55 (Two lanes and leaf clock gates). The setup repair after detailed
placement stopped early in every run: when its first steps show the clock
missed by more than a tenth of the period, it takes the target to be out of
reach, works on the worst endpoint alone and ends. Its result also moved by tens
of picoseconds with small changes of its starting placement.

The repair now takes two settings of the router's own from the tool layer
(Tools, Files). It values 1% of the period at 10% of area instead of about 1.2%,
and once the worst endpoint stops improving it goes on over every endpoint that
is within reach. Nothing else changed: the outline rule (2:1, 56% of the free
core area for the synthesized cells and their scan twins), the placement
density, the constraints and the scripts of the floorplan are those of the
first round.

Choice of the settings
----------------------

The settings were compared on the netlist of the RTL of 23:39, with detailed
placement run again outside the flow and each repair started from the same
legal placement.

.. table:: Repair settings from one start, RTL of 23:39

   ===========================================  ========  ==========  ==========
   settings                                     WNS (ps)  TNS (ps)    time (s)
   ===========================================  ========  ==========  ==========
   first round                                  -151.6    -70,402     15
   higher effort                                -65.9     -25,328     20
   period at 10% of area                        -56.2     -17,970     21
   ends within reach                            -116.9    -7,491      104
   period at 10% of area, ends within reach     -47.6     -4,478      52
   period at 30% of area, ends within reach     -53.2     -3,092      55
   period at 30%, within reach, higher effort   -53.4     -3,523      79
   period at 10%, within reach, higher effort   -62.3     -7,454      87
   ===========================================  ========  ==========  ==========

The flow's own run on that netlist, with the settings of the first round, had
ended at -69.3 ps from a start 11 ps worse than the one above, where the same
repair ended at -151.6 ps. Settings are therefore compared from one start, and
the chosen pair was confirmed on a second netlist below.

Result
------

.. table:: Placement at SS, RTL of 23:55

   ===========================  ===============  ===============
   figure                       first round      within reach
   ===========================  ===============  ===============
   WNS                          -47.8 ps         -29.5 ps
   TNS                          -10,118 ps       -1,436 ps
   failing endpoints            832              145
   worst hold slack             14.8 ps          15.6 ps
   placed cells                 155,229          155,920
   placed cell area             27,708 um2       27,821 um2
   SLVT share                   18.8%            21.0%
   setup repair, wall time      18 s             99 s
   placement stage              60 s             141 s
   ===========================  ===============  ===============

The core is 380.1 x 191.2 um for 140,239 synthesized cells (38,262
flip-flops and 2,918 clock gates). The placed cells fill 58.7% of the free core
area.

.. table:: Density by region, within reach

   ===========  =========  ==========  =======
   region       free um2   cells um2   density
   ===========  =========  ==========  =======
   north row    6,131      2,929       47.8%
   south row    6,131      2,953       48.2%
   band west    10,766     6,575       61.1%
   band centre  13,575     8,766       64.6%
   band east    10,766     6,598       61.3%
   ===========  =========  ==========  =======

The centre third of the band holds 3.5 points more than its sides. The
congestion estimate after the first global placement is even over the band,
with a warm line from the read port at the north edge down to the cache
controller.

Worst paths
-----------

.. table:: Failing endpoints by unit, within reach

   ==============================  =====  =========
   start -> end                    ends   worst ps
   ==============================  =====  =========
   g_lane[1] -> g_lane[1]          26     -29.5
   u_cache_ctrl -> u_cache_ctrl    65     -28.8
   u_mesh_solver -> u_feat_accum   2      -28.6
   u_homography -> u_homography    17     -24.5
   g_lane[0] -> g_lane[0]          17     -22.6
   u_mesh_solver -> u_mesh_solver  7      -19.3
   u_feat_accum -> u_feat_accum    10     -18.9
   u_tap_xbar -> g_lane[0]         1      -18.0
   ==============================  =====  =========

Every failing path lies in the logic of one unit and has less than 17 ps of
wire, so none of them is left to placement or constraints:

- The position map (``tnr_warp_map``) of lane 1, of lane 0 and of the walker
  (``u_cache_ctrl.u_map_first`` and ``u_map_last``) holds 107 of the 145 ends.
  Its second stage sums the three rows of the denominator and then squares the
  offset into ``s2_square`` (22 cells, -29.5 ps). Its fourth stage forms the
  product of the estimate and ``s3_dq`` for ``s4_x_over`` and ``s4_y_over`` (24
  cells, -28.8 ps). The carry-save trees of the first stage reach ``s1_d``,
  ``s1_p`` and ``s1_q`` at -26.0 ps.
- The read data of vertex macro 0 (240 ps with its derate) feed the
  accumulator's compare into ``u_feat_accum.seen_m`` (18 cells, -28.6 ps).
- The partial products of ``u_homography.g_mul[1].u_mul`` (24 cells, -24.5 ps).
- The crossbar's queue ready into ``g_lane[0].u_warp_lane.ck_pass`` (17 cells,
  -18.0 ps).

The path of the homography into the address of transform macro 1, which had
200 ps of repeaters across the die on the RTL of 23:39, meets on this netlist.

Clean runs of the CI targets
----------------------------

``make flow-ci`` ran twice from an empty build folder and gave the same
placement as above both times. Every check passed, the clock gate check among
them (2,918 of 2,918 gates on the ``scan_en`` tree), each of the four broken
copies failed, and the early sign-off run passed lock, placement taps,
exceptions, constrained and sdc.

.. table:: Run times of ``make flow-ci``

   ==============  ===============  ===============
   step            RTL of 23:55     commit 9e9fc00
   ==============  ===============  ===============
   synthesis       15 s             17 s
   floorplan       12 s             14 s
   placement       132 s            139 s
   sign-off early  about 330 s      about 390 s
   whole target    8 min 23 s       9 min 35 s
   ==============  ===============  ===============

The second run held the sign-off early run to 8 cores, as every other step is.
The RTL of commit 9e9fc00 differs from that of 23:55 in comments and in the
default of one parameter that every instance sets, and it gave the same netlist
and a DEF identical to the first. The pictures were drawn from a third
placement, on the RTL of 00:27 (the top's default of LANES set to 2 and a
simulation-only check of the divider dropped), whose DEF is identical as well.

Not run
-------

- The clock tree, hold repair on propagated clocks, global and detailed
  routing, so there is no overflow or DRC count yet.
- The fast corner, and timing of the shift mode in the flow.
- Equivalence of the placed netlist to the RTL.
- The settings were chosen on two netlists only. The placement target of
  -33 ps is met by 3.5 ps, which is within the spread that the repair showed
  between starts.
