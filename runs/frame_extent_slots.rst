=====================================================
Frame extent, slot claims and DROPPED (commit 6fb4be6)
=====================================================

Three faults of the base RTL were found by cases that the bench did not
have, and each is mended in the RTL of commit 6fb4be6. The base was then laid
out again from that RTL, and both ECOs ran again on the new base database.

Causes and mends
----------------

The sample input took ``tuser[0]`` as a frame start on any beat. A later
beat with ``tuser[0]`` set raised a frame start to the feature input, which
moved the last frame number, freed slots behind it and could pair a list,
and the input then waited at that beat for a decision and drained lanes in
mid-frame. The output counted ``FRAME_COUNT`` on every output beat with
``tuser[0]``, and the feature input's wait for a passed history frame
counted frame starts the same way. The sample input now counts a frame's
rows by tlast: the rows as long as the first are luma rows, the first row of
another length starts the chroma planes, and the frame ends with the row
that brings the chroma rows to the number of luma rows. Beats between frames
are dropped as after a core reset. The frame's first beat is marked in the
meta entry, which the output's frame count and the history wait use.

The feature input offered the walker the oldest ready slot, while a frame
pairs with its list by number. With lists out of frame order, or with a list
left behind by a numbering jump, the walker fetched lines and confirmed parts
for the other list's transforms and previous-frame buffer while the lanes
warped with their own. A warp decision now claims its slot; a walk, take or
offer of the other slot is aborted or withdrawn as for a freed slot, the
frame's answer waits for that handshake, and the next offer is of the
claimed slot. A take is credited to the slot offered in the cycle the walker
saw, because the offer may now move to the other slot in the next cycle.

``STATUS.DROPPED`` added each dropped feature to one count that only a core
reset cleared. It is now cleared when a list takes a slot.

Bench
-----

The cases end three of the twelve runs (doc/verification.rst, Frame
boundaries, pairing and DROPPED). On the RTL of commit 2caa29a each run
passed its own cases and stopped at the first check of the new group:

.. table:: The cases before and after the mend

   ==========  ===============================================  =============
   run         first failure on the RTL of 2caa29a              RTL 6fb4be6
   ==========  ===============================================  =============
   resets      STATUS frames 3, expected 2 (beat 100 of frame   pass
               4 carries tuser[0])
   handover    frame 2 (list 2 late, warped) beat 0: sample     pass
               Y (0, 0) is 34, expected 23
   dense       STATUS dropped 255, expected 88 (list of 600)    pass
   ==========  ===============================================  =============

The twelve runs pass on 6fb4be6, and so do the unit benches (the mesh bench
now checks ``DROPPED`` after each of its lists, which its old check of 20 at
the end did not) and the benches of both ECO copies. The bench's workload
figures are unchanged: 0.9153 samples per lane and cycle, 53,698 cycles.

Base layout
-----------

``make final`` at eight threads on the RTL of 6fb4be6 (flow's own report,
final stage):

.. table:: Base database before and after

   ==========================  =====================  =====================
   figure                      RTL of 2caa29a         RTL of 6fb4be6
   ==========================  =====================  =====================
   synthesized cells           110,271 (34,165 reg.)  108,877 (34,224 reg.)
   standard cells, routed      139,450                141,301
   cells without fill          147,696                149,547
   setup at SS                 +7.3 ps                +9.4 ps
   hold at FF                  +9.5 ps                +8.6 ps
   router violations           0                      0
   ==========================  =====================  =====================

Every own check of the base passed on the new database: floorplan (56.2% of
the free core synthesized with scan, 60.1% placed), layout, cells (SLVT
26.3% of 141,301), clock tree (``clk`` flip-flops at 358.0 to 476.0 ps at
SS, mean 374.7 ps), scan (16 chains, 2,241 to 2,242 flip-flops and 597 in
chain 15), reset (14 of 14 outputs known), idle power (5.5%, 3.782 of
68.900 mW) and the equivalence proof of the routed netlist (78 s).

ECOs on the new base
--------------------

Both ECO scripts ran on the new base (runs/eco_timing.rst, On the base of
commit 6fb4be6).

Sign-off
--------

The whole ``make signoff-tnr SIGNOFF_ARGS=--record`` of commit a5de8af on a
clean clone ended in SIGNOFF PASS with 28 checks passed
(runs/signoff_whole_r7.rst).

The base flow of the whole sign-off of commit a5de8af, in a clean clone,
built the same database as the working checkout (``make compare-builds``)::

   same orfs/results/asap7/tnr/base/6_final.odb: 8027c3ec84ed2745 8027c3ec84ed2745 (334682180 and 334682180 bytes)
   same synth/tnr.v: b1688845f4404eba b1688845f4404eba (763531 and 763531 lines)
   same final/tnr.def: f1e2f98feb4621d2 f1e2f98feb4621d2 (3600460 and 3600460 lines)
   same orfs/results/asap7/tnr/base/6_final.v: 81f94a7220b3ea79 81f94a7220b3ea79 (717441 and 717441 lines)
   same final/tnr.gds: 2e3cd36c4408ff77 2e3cd36c4408ff77 (22123678 and 22123678 records)
   builds equal
