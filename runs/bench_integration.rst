=====================================
First integration of the full bench
=====================================

The sign-off bench (``signoff run signoff/tnr.toml --only lock,design,bench``
and later ``mutants``) was run on the integrated RTL several times while the
units settled. Each failure below was traced to its cause and fixed in the
RTL; none was fixed by changing a check.

.. table:: Runs

   ===========  ==========  ===============================  ==================================
   RTL          LANES       result                           cause and fix
   ===========  ==========  ===============================  ==================================
   d6998cd      4           bench 13 of 15, ring and b2b     see below
                            fail
   881bf3d      2           bench 14 of 15, ring fails       LANES set to 2; b2b passes at the
                                                             two-lane rate
   8e5815a      2           bench 14 of 15, ring fails at    snapshot starvation fixed; frame 7
                            frame 7                          mismatch exposed
   3311ce5      2           bench 15 of 15; mutants 25 of    walker offer held after a passed
                            30 over all modules (bar 26),    history frame; BLEND write fixed
                            control draw passed              earlier in ab94f3d
   ===========  ==========  ===============================  ==================================

Ring snapshot starvation
========================

With back-to-back write packets the ring run reported "the snapshot of list
8 refused no write of the stream". The ring node judged each header against
the freeze of the cycle before, while its hold output showed an open write
until the cycle after the data flit, so the ring side let go and retried on
every packet. The hold output now gives the state after the current edge,
and the freeze starts in the cycle that the last accepted write's data flit
is written.

Stale previous frame after a passed frame
=========================================

After the snapshot fix, the ring run failed at "frame 7 (warped again)
cycle 125250 beat 0: sample Y (0, 0) is 28, expected 31". Frame 6 was passed
through with an ENABLE copy, which gave the block history, and list 7 was
already ready, so the walker took slot 0 at cycle 106741 and fetched rows 4
and 5 of the previous-frame buffer before frame 6 had even entered the
lanes (cycle 106771); frame 6's output reached memory only at cycle 125240.
The feature input now offers no slot until a passed frame that gave history
has left the output port.

BLEND registers on the synthesized reading
==========================================

The mutant check's first step, the bench on the RTL as synthesis reads it,
failed the workload at "sample Y (326, 0) is 1001, expected 896". Lane 2's
blend weight was 0 where the RTL gave 96: the ring node wrote a BLEND word
through a part-select at a variable offset, which that reading turns into a
shift by a negative amount, so BLEND1 to BLEND7 never changed. Each word is
now written at a constant offset, and every read that could pass the end of
an array was given constant indices or guards.

Mutants
=======

On 3311ce5 the all-modules draw caught 25 of 30 (83.3%, bar 85%), with two
more proved equivalent and one set aside; the control-logic draw passed.
The survivors are bit 111 of the walker's pass bits (the second part of a
split group q = 55 mod 128, which no frame width of the bench produced),
two activity terms that keep clock gates open, the feature input's
duplicate check after a killed list, and the cache gate's enable held on.
The run took 17 minutes at eight cores.
