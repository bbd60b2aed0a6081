==============================
One lane and the split map
==============================

Synthesis at two lanes gave 142,314 cells (commit a8b647b), more than the
full sign-off runs on the build host, so LANES was set to 1. The placement
of the two-lane RTL also missed the trial target of -33 ps, with its worst
ends inside the position map. Three changes were placed one after the other
at one lane, with the same floorplan rules and repair settings.

.. table:: Placed slack at the slow corner, one lane

   ==================  ========  =========  ===========  ===========================================
   run                 WNS (ps)  TNS (ps)   synthesized  worst ends
   ==================  ========  =========  ===========  ===========================================
   lanes1_map_split    -40.9     -1,464     120,282      homography and solver multipliers, map
                                                         correction test
   lanes1_effort_high  -10.0     -105       118,885      solver and homography multipliers
   lanes1_ac14873      -27.7     -1,111     106,261      lane pass flag, solver and homography
                                                         multipliers
   ==================  ========  =========  ===========  ===========================================

The first run has the map in nine stages (the sums, the table, the two
products of the estimate, the estimate and the final sum each on their own)
but still both walker maps. Synthesis estimated the clock missed by 208 ps
and relaxed every path by that much, so even the 8 x 9 product of the
estimate, alone in its stage, missed by 31 ps after placement::

   u_homography.g_mul[1].u_mul.p[42]$_DFF_P_/D  621.29  662.23  -40.94 (VIOLATED)
   u_mesh_solver.u_mul_x.p[28]$_DFF_P_/D        620.79  660.24  -39.46 (VIOLATED)
   g_lane[0].u_warp_lane.u_map.s5_x_over$_DFFE_PP_/D  621.61  657.15  -35.54 (VIOLATED)

At high effort synthesis builds the design at medium effort as well and
keeps the better one. It estimated a miss of 130 ps, and the placement then
reached -10.0 ps, with the last ends in the one-cycle multipliers of the
solver (17 x 17) and the homography unit (18 x 26)::

   u_mesh_solver.u_mul_x.p[28]$_DFF_P_/D              628.78  638.81  -10.03 (VIOLATED)
   u_homography.g_mul[0].u_mul.p[36]$_DFF_P_/D        621.08  630.72   -9.64 (VIOLATED)
   u_feat_accum.op_weight[13]$_DFF_P_/D               628.66  635.34   -6.68 (VIOLATED)

Region densities of that run were 47% in the macro rows and 61 to 66% in
the band. The core was 364.9 x 182.5 um at 55.9% of the free area, and the
placement held 140,073 instances, 8,362 of them taps.

The first two runs used the RTL of the working tree before commit ac14873,
which then removed the walker's second map at one lane. The third run is
that commit: 106,261 cells synthesized (estimated miss 139 ps, latest path
in the feature accumulator's weight multiplier), 126,743 placed instances
of which 8,218 are taps, on a core of 354.3 x 178.2 um at 55.5%. It meets
the trial target of -33 ps. The worst ends move between runs of nearly
equal netlists by 10 to 20 ps, as noted before::

   g_lane[0].u_warp_lane.ck_pass$_DFFE_PP_/D   627.20  654.89  -27.69 (VIOLATED)
   u_mesh_solver.u_mul_x.p[32]$_DFF_P_/D       608.24  632.51  -24.27 (VIOLATED)
   u_homography.g_mul[0].u_mul.p[32]$_DFF_P_/D 617.84  637.74  -19.89 (VIOLATED)

Region densities were 45% in the macro rows and 62 to 66% in the band. Not
run here: the clock tree, routing and the fast corner.
