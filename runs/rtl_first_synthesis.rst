First synthesis of the RTL
==========================

The RTL of every unit first elaborated on 2026-12-23 and was synthesized as a
whole (top ``tnr``, LANES = 4) at the SS corner with the functional
constraints.

.. table:: Size against the plan

   ==========================  ===========  ===========
   figure                      plan         synthesized
   ==========================  ===========  ===========
   standard cells              76,000       319,867
   flip-flops                  20,000       70,345
   area with scan twins        13,000 um2   52,988 um2
   ==========================  ===========  ===========

The locked limits allow 164,000 cells, so the netlist is about twice the
ceiling and four times the plan. Most of the flip-flops sit in a few units:

.. table:: Flip-flops by unit

   ==================  ===========
   unit                flip-flops
   ==================  ===========
   u_cache_ctrl        23,287
   g_lane[0] to [3]    6,734 each
   u_homography        5,610
   u_mesh_solver       3,553
   u_tap_xbar          3,174
   u_feat_accum        3,057
   others              4,728
   ==================  ===========

Consequences for the floorplan
------------------------------

With 5,128 um2 added for the scan twins, the outline at 56% of the free area is
489.3 x 245.2 um (core), where the plan assumed about 320 x 160 um. The macro
rows keep their order, and the channels inside the pairs widen from about 9 um
to 34.6 um. The outline stays provisional until the RTL is frozen, and it
follows the netlist at every run until then.

A netlist of this size does not fit the sign-off run on this machine (about
110,000 cells for ASAP7), so the unit sizes must come down before the layout can
be signed off. The cache controller's tags and walker and the lane fronts hold
most of the excess.
