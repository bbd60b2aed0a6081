Two lanes and leaf clock gates
==============================

The first synthesis of the RTL gave 319,867 cells at LANES = 4, against about
82,000 placed cells in the plan. The sizing rule takes the value of LANES from
2 to 5 that comes nearest to 82,000 placed cells, which is 2. The flow now takes
LANES from a make variable (``make LANES=n``, default 2) and passes it to
synthesis, and the netlist is rebuilt when the value changes. The default of
the top module was still 4 during these runs, so any step that elaborates the
RTL with its own default still sees four lanes.

Synthesis then turns the enables of register banks into leaf clock gates of the
root gates' cell (ICGx2_ASAP7_75t_R). The plan's section on clock gating and
idle power has ``scan_en`` drive the test enable of every gate, and these come
out of synthesis with their test enable tied low. The scan stitch now moves the
SE pin of every clock gate, the three root gates included, onto the leaves of
the ``scan_en`` tree, in the strip of flip-flops where the gate stands, and
removes the tie cells left without a load. In shift mode every gate is then
open and every flip-flop is clocked. The floorplan check counts the clock gates
whose SE is not reached from ``scan_en`` through the tree, and a broken copy
with one SE taken off the tree fails it.

RTL used
--------

The runs below used one copy of the RTL, taken at 23:55 on 2026-12-23 (commit
b3b37f6 with the mesh units under edit). An earlier run used the RTL of 23:39
(commit 28f27c9 with other edits of those units). The files that were changing
at the time had these MD5 sums:

.. table:: RTL of 23:39 and 23:55

   ====================  ==========  ==========
   file                  23:39       23:55
   ====================  ==========  ==========
   tnr_div_pipe.sv       ab306f3e    9f5ff298
   tnr_feat_accum.sv     1051c02f    c2371d3f
   tnr_homography.sv     be751be6    b7493bfb
   tnr_mesh_mul.sv       a395f52f    75e1b6a1
   tnr_mesh_solver.sv    d55f8b76    d4c6ce47
   tnr_warp_map.sv       43e383d6    43e383d6
   tnr_xform_buf.sv      907e635f    907e635f
   ====================  ==========  ==========

Results
-------

Both runs on the RTL of 23:55 use the placement stage of the first round, whose
setup repair stops early when the clock is missed by far. Timing is at the SS
corner on placement estimates with ideal clocks.

.. table:: LANES = 2, without and with leaf clock gates

   ============================  ===============  ===============
   figure                        without gates    with gates
   ============================  ===============  ===============
   synthesized cells             185,551          140,239
   flip-flops                    38,262           38,262
   clock gates                   3                2,918
   area with scan twins          29,961 um2       26,282 um2
   core                          397.0 x 199.8    380.1 x 191.2
   placed cells                  202,842          155,229
   placed cell area              31,580 um2       27,708 um2
   WNS                           -51.3 ps         -47.8 ps
   TNS                           -7,501 ps        -10,118 ps
   worst hold slack              14.2 ps          14.8 ps
   ============================  ===============  ===============

Cell counts leave out the 28 macros. The gates hold 30,202 of the 38,262
flip-flops, about ten to a gate. They
replace the feedback multiplexers of those banks, which takes a quarter of the
cells out of the netlist. The rest of the flip-flops are either in sets that
are too small to gate (988 bits) or have no enable. Both outlines keep 55.5% of
the free core area for the synthesized cells and their scan twins.

.. table:: Density by region

   ===========  =============  ==========
   region       without gates  with gates
   ===========  =============  ==========
   north row    48.4%          47.6%
   south row    49.5%          47.9%
   band west    60.6%          60.8%
   band centre  63.5%          64.5%
   band east    60.5%          60.9%
   ===========  =============  ==========

Neither run comes near the placement target of -33 ps. The failing paths are
the same in both and lie inside the units (the position map, the accumulator,
the homography and the solver). The gates move none of them. The difference in
WNS and TNS between the two columns comes from the setup repair and not from the
gates, so the next change is to that repair (Setup repair within reach).

An earlier run with gates on the RTL of 23:39 reached WNS -69.3 ps and TNS
-26,365 ps, with 141,974 synthesized and 155,642 placed cells. Its worst path
ran through the second stage of the walker's position map
(``u_cache_ctrl.u_map_first``).

Not checked
-----------

- The enables of the clock gates are timed against ideal clocks only. No clock
  tree is built yet, so the deeper tree behind the gates is not seen.
- The shift mode is not timed in the flow, so the path from ``scan_en`` to the
  SE pins of the gates is unchecked.
- Equivalence of the gated netlist to the RTL was not run.
- The power saved by the gates was not estimated.
