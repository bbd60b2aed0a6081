=====================================
Placements of the late RTL changes
=====================================

The functional fixes after the run ``reach_flow_ci_8_cores`` (commit
9e9fc00, -29.5 ps) changed the RTL in the ring node, the walker, the lanes,
the sample path and the feature input. Each was placed with the same flow
and settings at eight threads.

.. table:: Placed slack at the slow corner

   ===========  =========  ==========  ============================================
   commit       WNS (ps)   TNS (ps)    synthesis estimate and its worst path
   ===========  =========  ==========  ============================================
   9e9fc00      -29.5      -1,436      -130 ps, vertex macro to accumulator
   e204253      -43.5      -3,205      -220 ps, feature input frame decision
   ccbeaab      -56.5      -13,371     -210 ps, lane map input to the map's first
                                       stage
   a8b647b      -49.0      -10,299     -215 ps, inside the position map
   ===========  =========  ==========  ============================================

The abort-race fix lengthened the feature input's frame decision (frame
number, both slots' comparisons, pairing, the freeing of the offered slot
and the walker hold into ``frame_resp_valid``) until synthesis missed the
clock on it by 220 ps. Synthesis then relaxes the whole clock, and the
failing endpoints after placement spread over the homography unit, the
cache controller, the solver and the lanes rather than the one path.
Registering the comparisons removed that path, but the estimate then named
the map's input multiplexer, whose Booth selects fan out about 70 ways, and
registering the map's inputs moved the worst path inside the map. Each step
is a real path, yet the placed figure moves by 10 to 20 ps between runs of
nearly equal netlists, as the repair settings record already noted.

After a8b647b the design does not meet the trial target of -33 ps. The
remaining cause is the synthesis estimate's miss of about 215 ps in the
position map (stages 2 and 3: the reciprocal table's square and the
estimate times dq), which makes synthesis give up slack everywhere; the
next step is to split those stages, or to give synthesis a tighter
target on the map alone. Not run: clock tree, routing, the fast corner.
