==============
Model checking
==============

The tile cache protocol and the crossbar arbitration are checked as
explicit-state models in Murphi and verified with Rumur. Each model keeps the
rules of the protocol as the Tile cache and Warp lanes sections and the
interface document (Raiatea-TNR interface) state them, and shrinks only the
counts. ``make -C model model`` translates every run to C, compiles it with
``cc -O2 -mcx16``, runs it and fails on any error, on a scenario that is
never covered, and on a run longer than 300 s. The target installs rumur
with apt-get when it is missing. It is not part of CI.

Both models carry two kinds of switches. A protocol switch selects a rule of
the protocol or a fix proposed below, and its other setting is a reading
that the model refutes. A defect switch injects one fault, so that every
check is seen to fail once. The target runs the protocol with the fixes at
every size, and every refuted reading and defect, where it requires the
expected error.

Cache protocol model
====================

Contents
--------

The model holds the walker with its tags, the read bursts and their writes
into the banks, two lanes, and the frame control between the list slots,
the walker and the lanes. The events between units are explicit messages:
walk_offer_take, walk_abort, the frame start sent to each lane and the
fill_written of each burst. A message that arrives in a state that does not
expect it stops the run with an error.

The walker takes an offer when the frame_toggle of every lane equals its
count of walked frames. It walks the parts in order and looks up each line
of a part. A hit renews the last use, a miss on a free line sets the tag and
issues the fill, and a miss on a line in use stalls the walker. Last use is
kept in blocks of parts. A line is free when it is invalid, when the
slowest lane's block lies at least one block and less than half the part
range past the line's last use, or when the slowest lane has reached the
part being looked up.
Whenever the slowest lane enters a new epoch, every line last used two
epochs before is invalidated. A part whose lines include two lines of one
index is passed. part_ready_any falls once every lane has finished the
frame. The walker then clears the tags and returns to idle. An abort stops
the walk, waits for the outstanding fills and clears the tags.

A lane takes its samples group by group, and the lanes start a frame only
once every lane has finished the previous one. The sample of group q lies in
part 2q, or in part 2q + 1 when a cell boundary falls before it. The sample
waits until its part is ready, then it either passes or reads every line of
the part's footprint when its taps are granted. Footprints are not computed.
The walker picks one freely when it reaches a part (one line row, two
adjacent rows, or rows 0 to 2), and the lanes use the footprint the walker
picked. Rows 0 to 2 contain rows 0 and 2, which share an index, so such a
part is a group spanning four input rows from an odd row (rows 1 to 4).

.. table:: Cache protocol model size

   =========================  ======================  ==========================
   quantity                   model                   design
   =========================  ======================  ==========================
   lanes                      2                       LANES, 2 to 5
   groups per frame           2 or 3                  about W / LANES per row
   part numbers per frame     4 or 6                  up to tens of thousands
   part number modulus        8                       4096 (PART_W = 12)
   walker lead                1 part                  255 parts
   pass bits                  2                       256
   last-use block             1 or 2 parts            64 parts
   epoch                      1 or 2 parts            1,024 parts
   cache lines                2, one column           512
   line rows                  3, rows 0 and 2 share   by [11:0]
                              index 0
   fills in flight            2 lines                 16 lines, 32 bursts
   lane drift                 1 group                 set by the sample FIFOs
   frame sequence numbers     modulo 3                modulo 16
   =========================  ======================  ==========================

The 12-bit part numbers wrap many times in a large frame, but a frame of six
parts does not wrap modulo 8. One run therefore numbers the parts of every
frame from 6 instead of 0 (``FIRST_PART``), so that the wrap falls inside
the frame. As at full size, the walker lead stays below the pass depth and
both stay well below half the modulus. Epochs of 2 parts keep the design's
four epochs to a wrap. With two groups, epochs of 1 part are used instead,
so that lines are invalidated at all, and the invalidation acts as early as
it safely can.

Checks
------

.. table:: Cache protocol checks

   ==========================  ==================================================
   property                    check
   ==========================  ==================================================
   ownership and data          At the grant, a lane reads every line of its part.
                               The bank must hold that line row, filled for the
                               lane's own frame.
   ready parts resident        Invariant. Every line of every ready part that a
                               lane still needs holds the right row of the walked
                               frame.
   no replacement in use       At every replacement, no lane may still need the
                               old row through a part the walker has looked up.
   pass bits                   A lane reads the pass bit of its own part.
   order                       part_ready advances one part at a time, only when
                               every fill issued up to that part's confirmation
                               is written, and never passes the walker.
   deadlock                    Stuttering deadlock detection. With two groups,
                               also the liveness property that an idle block (no
                               walk, no lane busy, no message or fill in flight)
                               stays reachable from every state.
   stale hits                  Bank contents carry the frame sequence number, so
                               a hit on a line of another frame fails the data
                               check.
   messages                    A take of an offer already taken, an abort while
                               the walker is not walking, a fill with none
                               outstanding, a frame start while one is pending
                               and a frame finished without a walk are errors.
   ==========================  ==================================================

Every passing run must also cover these scenarios: a hit, a replacement, a
walker stall on a line in use, a part with two lines of one index passed
(case a below), a split group whose two parts need two lines of one index
and are both warped (case b), a row of the previous frame that misses in the
next frame after the tag clear (case c), an abort, and a take of an offer
that was withdrawn.

The three cases that came from reading the Tile cache section are checked as
follows.

a. A group spanning input rows 1 to 4 needs line rows 0 and 2 of one index.
   The walker passes it and nothing deadlocks. With the pass removed
   (``PASS_SAME_INDEX`` false) the walker replaces row 0 while the same part
   still needs it.
b. A group that straddles two cells is two parts. Its first part may need
   row 0 and its second part row 2 of the same index. Each part is checked on
   its own. The walker stalls on the second part until every lane has passed
   the first, then warps both.
c. The tag clear at the end of a frame prevents every hit on a line of the
   previous frame. Because the walker clears only after every lane has
   toggled, no line that a lane still needs is lost. With the clear removed,
   a ready part of the next frame holds data of the previous frame. With the
   walker starting the next frame before the lanes have finished, a lane
   reads a line that has been replaced.

Left out
--------

The model leaves out positions, cells and the footprint arithmetic. It
assumes that the walker's box bounds every footprint of a part, which rests
on groups ending at every cell boundary. It has one column of lines (bx
fixed), so indexes differ only in by [0]. Each line fill is one event, and
the two bursts of a line, their four beats and the crossbar are in the
arbitration model instead. Fills return in order. A sample's taps are
granted together and read the banks at the grant. A lane counts a tap as
passed once its word has returned, which is later than the grant, so the
model checks a less conservative lane than the design has. The lane drift
bound stands in for the coupling through the sample FIFOs and the output
order.

The lane's readiness comparison is exact when part_ready belongs to the
lane's own frame. At full size the modular comparison is exact there as
well, because lanes stay within about 260 parts of the walker. When
part_ready belongs to another frame, the model lets the comparison pass,
since the real result depends on the frame sizes. Passed-through frames,
the 1024-sample lead limit, the transform buffer, flagged cells (which take
the same path as a passed part), reset, clock gating and AXI errors are not
modelled. The liveness property is checked only with two groups, because
Rumur's liveness pass triples the run time. With three groups only deadlock
detection runs.

Arbitration model
=================

Contents
--------

The model steps the crossbar one clock cycle per rule firing. In every cycle
it takes the transfers of each channel and at most one read data beat as
inputs, then grants the banks and updates its registers. A bank is granted,
in order, to a forced fill write (the fill buffer is full), to the taps at
the centre in channel order, and to a waiting fill write. Every centre
request asking the granted bank for the granted address is granted in the
same cycle. A tap that loses stays at the centre and is arbitrated again in
the next cycle. tap_ready is a register that is high when at most one entry
of the channel's queue (centre plus skid) is occupied. The grant drives the
SRAM address, the bank output is a register, and the grant table routes each
bank output to the channels granted from it.

The inputs follow the cache protocol. A line is refilled only when no tap
to it is waiting, and no tap asks for a line between its first beat and the
fill_written of its last beat. The beats of one burst arrive in order, and
bursts do not interleave.

.. table:: Arbitration model size

   =========================  =========================  =====================
   quantity                   model                      design
   =========================  =========================  =====================
   tap channels               2 or 3, in priority order  4 LANES
   banks                      2                          16
   addresses per bank         2 or 3                     256
   fill buffer                2 or 4 beats               4 beats
   data                       1-bit version per line     60 bits
   =========================  =========================  =====================

A model bank stands for the bank pair that one beat writes, so a burst's
beat 0 writes bank 0 and beat 1 writes bank 1. Two taps to the two banks of
one pair therefore meet in one model bank, which adds conflicts and removes
none. In the three-channel run the third channel (lane 1) reaches bank 0
only, which keeps the run under five minutes.

Checks
------

.. table:: Arbitration checks

   ==========================  ==================================================
   property                    check
   ==========================  ==================================================
   data                        Each returned word equals the version of its line
                               at the grant, which is the version of its last
                               completed fill.
   order and count             Each channel returns exactly one word per
                               transfer, in transfer order, tracked by a parity
                               carried with each request.
   merge                       No centre request asking a granted bank for the
                               granted address is left waiting.
   one access per bank         A fill write and a tap read never share a bank in
                               one cycle.
   no overflow                 No transfer finds the channel queue full, and no
                               beat finds the fill buffer full.
   drain                       Once the inputs are idle, every tap has returned
                               and every buffered beat is written within 4 cycles
                               (two channels, two beats) or 5 cycles (the other
                               runs). These are the tight bounds.
   ==========================  ==================================================

The runs must cover a merge, a replay from the centre, the skid entry, a
forced fill that beats a tap, and a waiting fill written beside taps.

Left out
--------

The lane tap registers are not modelled, since their hold behaviour only
delays transfers, and the inputs are the transfers themselves. The return
registers are a delay after the bank outputs and are left out. No bounded
wait is checked while the inputs are active. With fixed priority, lane 0 can
hold a bank against lane 1 for as long as it keeps asking it for another
address, and only the sample path outside the crossbar bounds that. AXI
error responses and reset are not modelled.

Runs
====

Rumur 2025.02.02 with two verifier threads gives these results, from the
last run of ``make -C model model -j2`` on commit f7782db (the models are
unchanged since commit 8188905, and the state counts are those of the first
run). Expected failures run with one thread, so that the first error found
is the same on every run.

.. table:: Passing runs

   ============  ================================================  ==========  ====
   run           size                                              states      s
   ============  ================================================  ==========  ====
   cache_blocks  2 groups, blocks of 2 parts, liveness             1,302,288   98
   cache_wrap    2 groups, parts from 6, epochs of 1 part,         1,857,156   142
                 liveness
   cache_long    3 groups, epochs of 2 parts                       7,211,388   186
   arb_two       2 channels, 2 addresses, 2 beats                  23,952      3
   arb_deep      2 channels, 3 addresses, 4 beats                  367,360     90
   arb_three     3 channels, 2 addresses, 2 beats                  245,024     96
   ============  ================================================  ==========  ====

.. table:: Expected failures

   ======================  ================================  ========================================
   run                     change                            error
   ======================  ================================  ========================================
   half_range_only         half-range test, no epochs and    deadlock
                           no reached rule
   block_without_reach     blocks of 2 parts, no reached     deadlock
                           rule
   reach_every_lane        reached rule read as every lane   deadlock
   epoch_kills_current     invalidation of the current       ready parts resident
                           epoch
   finished_lanes_counted  finished lanes count at 0         deadlock
   stale_part_ready        no walk_frame check               pass bit of another part
   unsigned_min            unsigned minimum of progress      line replaced while a lane still needs it
   abort_race              no take and abort handshake       pass bit of another part
   pass_depth              lead of 2 with 2 pass bits        pass bit of another part
   same_index_fetched      two lines of one index fetched    line replaced while a lane still needs it
   no_tag_clear            no tag clear at frame end         ready parts resident
   walker_not_waiting      next walk before lanes finish     lane read a line that is not resident
   abort_counted           abort keeps the walked count      deadlock
   ready_out_of_order      each part counts its own fills    ready parts resident
   no_merge                no same-address merge             request for the granted address left
                                                             waiting
   no_skid                 no skid entry                     request queue overflow
   no_forced_fill          no forced fill write              fill buffer overflow
   return_by_centre        return routed by the centre       tap returned the wrong word
                           request
   skid_granted_first      skid granted past the centre      tap return out of order
   drain_bound             drain bound of 3 cycles           crossbar did not drain
   ======================  ================================  ========================================

Every expected failure is found within 40 s. The runs take 731 s in all,
about 8 minutes at two jobs.

Findings
========

The protocol as the Tile cache section now states it passes every run once
the fixes below are added. Each finding gives the model's sequence, scaled to
the model sizes (a part number of 4 in the model stands for 2048), a
full-size sequence for a testbench test, and the fix.

Half-range free test
--------------------

A line is free when ((min progress - last_use) mod 4096) lies in [1, 2048).
On its own this rule deadlocks. A line whose last use lies 2048 or more
parts behind the slowest lane never reads as free again, so a miss on its
index stalls the walker, and the lanes wait on the walker.

Model sequence (three groups, modulus 8, no epochs, no reached rule):

#. Part 0 needs row 0. It misses and is fetched, with last use 0.
#. Parts 1 and 2 are passed and part 3 is unused, so index 0 is not touched.
#. Both lanes pass parts 0 to 3 and wait on part 4.
#. Part 4 needs row 2 on index 0. The age (4 - 0) mod 8 is 4, which is not
   below 4, so the walker stalls, and the run deadlocks.

The two rules that the Tile cache section adds each remove the deadlock,
and the runs check both. With the reached rule the walker only stalls until
the lanes have drained up to its part. Epoch invalidation keeps every valid
line within two epochs of the slowest lane, so the age never reaches half
the range and the walker does not stall at all.

At full size, take LANES = 4, a 4800 x 32 frame and an empty feature list,
which gives identity transforms. A luma row holds 2,400 part numbers. Line
(by 0, bx 0) is last used by output row 2 at part 4812. Output row 3 first
needs line (by 2, bx 0), on the same index, at part 7200, when the slowest
lane is at part 6945 or later and the age is at least 2133. The line has to
be invalidated when the slowest lane enters the epoch at part 6144. A
testbench test runs this frame and requires the walker not to stall at the
start of output row 3.

Reached rule with blocks
------------------------

Last use in blocks of 64 parts cannot tell a line used earlier in the
walker's own block from one in use. The Tile cache section frees a line
when every lane waits at the part being looked up. Read literally, that
still deadlocks, because a lane with no sample in that part waits at a
later one.

Model sequence (two groups, blocks of 2 parts, group 0 split):

#. Part 0 needs row 0, which is fetched.
#. Part 1 (lane 1's part of group 0) needs row 2 on index 0, in the same
   block. The walker stalls.
#. Lane 0 passes part 0 and waits at part 2. Lane 1 waits at part 1.
#. The slowest lane's block is the block of the last use, and not every
   lane waits at part 1, so the line never reads as free, and the run
   deadlocks.

At full size, LANES = 2 and a group split by a cell boundary, where the
parts 2q and 2q + 1 of that group need two lines of one index within one
block of 64 parts (case b above), show the same deadlock.

The fix frees the line when the slowest lane has reached or passed the part
being looked up. Without any reached rule the same sequence deadlocks.

Stale part_ready across frames
------------------------------

part_ready_any now falls once every lane has finished the frame, and the
lanes start a new frame only after every lane has left the previous one.
The fall is a reaction of the walker, though, and nothing orders it before
the first sample of the next frame reaches a lane. In this window a lane compares the first parts of frame N+1
with the part_ready of frame N. When that number modulo 4096 lies in
[0, 2047] they look ready, and the lane issues taps against the tags of
frame N or applies its pass bits.

Model sequence (two groups):

#. Both lanes finish frame 0 and toggle. The walker has not yet dropped
   part_ready_any.
#. Frame 0 ends, frame 1 is decided warped and lane 0 starts it.
#. Lane 0 finds part_ready_any set and reads the pass bit of frame 0's
   part 0 for its own part 0.

At full size, take LANES = 4 and a 1024 x 34 frame N followed by a warped
frame N+1. Frame N has 26,112 part numbers, so part_ready ends at 1534 or
1535 (26110 or 26111 modulo 4096), which lies in the window. A unit test of
tnr_warp_lane holds part_ready_any = 1 and part_ready = 1535, finishes a
frame and starts a warped one, and requires tap_valid to stay low until the
walker has started the new frame.

The fix, now in the RTL, adds walk_frame, the walker's count of walked
frames modulo 2, which toggles when it takes an offer and back when the
walk is aborted. A lane uses part_ready and
walk_pass only while walk_frame differs from its own frame_toggle. This
closes the window with a level and adds one port from tnr_cache_ctrl to
every lane.

Abort race
----------

The walker counts a walk when it takes the offer. If the slot is freed while
walk_offer_take is in flight and a later frame is paired at once, its lanes
can start while the walker still walks the freed slot. The walker's count
then matches what the lanes expect, and they use the part_ready and pass
bits of the aborted walk.

Model sequence:

#. Slot 0 is offered and the walker takes it. The take is still in flight.
#. Slot 0 is freed unwarped, and frame 1 is paired and started in lane 0.
#. The walker, which has not seen the abort, passes part 0 of slot 0 and
   makes it ready.
#. Lane 0 reads that pass bit for part 0 of frame 1.

At full size, list 1 is ready and offered, and the walker takes it. Frame 2
arrives without frame 1, which frees slot 1, and frame 2's slot is ready, so
frame_resp follows at once. The hazard needs the abort to reach the walker
later than the lanes' first tap of frame 2. The abort takes a few cycles and
the lanes first load their transforms, so without the fix the design rests
on a timing margin rather than on a rule.

In the fix, now in the RTL, tnr_feat_in treats a take that arrives after it
withdrew the offer as a take of the withdrawn slot and answers it with
walk_abort. It holds walk_abort until the walker acknowledges it, and sends
frame_resp for a later frame only while no take or abort is pending. The
walker drops part_ready_any and reverts its count of walked frames when it
receives the abort, before its outstanding fills drain. tnr_feat_in also
raises no new offer while a take may still be in flight. The RTL holds a
frame answer that would free an offered slot until the take has been
aborted or the offer has been gone for a full cycle.

Pass bits at a lead of 256
--------------------------

With 256 pass bits, a walker "at most 256 parts ahead" may confirm part
m + 256 while the slowest lane still has to read the pass bit of part m, and
the two share walk_pass [m mod 256].

Model sequence (lead 2, two pass bits):

#. Part 0 is passed and part 1 is unused.
#. Part 2 needs row 0 and is confirmed as warped, which writes pass bit 0.
#. Lane 0 starts the frame only now and reads pass bit 0 for part 0. The
   bit belongs to part 2.

At full size, a unit test of tnr_cache_ctrl holds every lane_progress at p,
with part p ready and passed, and requires walk_pass [p mod 256] to stay set
while the walker confirms the parts after it.

The fix lets the walker confirm part w only while
(w - slowest) mod 4096 <= 255, that is fewer than 256 parts ahead.

Unsigned minimum at the wrap
----------------------------

When the lanes straddle part 4095 and part 0, an unsigned minimum of their
progress is 0, not 4095. Every line last used in [2049, 4095] then looks
free, including lines that the lane at 4095 still needs.

Model sequence (parts numbered from 6):

#. Part number 6 is passed. Part number 7 needs row 0, which is fetched.
#. Lane 0 passes its parts and waits on part number 0. Lane 1 has not
   started and reports part number 6.
#. The walker at part number 0 needs row 2 on index 0. The unsigned minimum
   is 0, so row 0 looks free and is replaced while lane 1 still needs part 7.

At full size, a unit test of tnr_cache_ctrl drives lane_progress to 4095,
0, 0 and 0 with a tag of last use 4095 on the index of the walker's next
miss, and requires the walker to stall.

In the fix, the slowest lane is the one with the largest
(anchor - progress) mod 4096, where the anchor lies a few parts past the
walker, so that no lane is ahead of it. The lead and free tests use the
same difference.

Finished lanes counted at progress 0
------------------------------------

A lane resets its progress to 0 when it finishes a frame. If one lane
finishes while the walker still has parts of that frame to walk, the lead
and free tests see a lane at part 0.

Model sequence (two groups, group 1 split):

#. Parts 0 and 2 are passed, part 1 is unused.
#. Lane 0 finishes the frame and reports 0. Lane 1 waits on part 3.
#. The walker's lead over part 0 is 3, above the limit, so it never walks
   part 3, and the run deadlocks.

At full size this needs the last group of a frame split by a cell boundary,
which only frames narrower than the smallest budgeted frame have, or a lane
that lets flagged samples skip the readiness wait. It is latent in the
design, and the fix costs little.

The fix makes the lead and free tests ignore lanes whose frame_toggle
already equals the walker's count of walked frames. With no lane left,
nothing is in use.

Decisions
=========

These points are not fixed by the Tile cache and Warp lanes sections or the
interface document, and the models assume them.

* The slowest lane is found relative to an anchor past the walker, and a
  line is also free once the slowest lane has reached the walker's part.
* The reached rule may free a line that the current part has already hit,
  since it does not look at the part's own lines. That is safe only because
  a part with two lines of one index is passed, so the model keeps both
  rules together.
* Flagged samples wait for their part to be ready like other samples, as
  the interface document orders it. A lane that skipped the wait could
  finish early and trigger the last finding.
* A walk that is aborted does not count towards the walked frames, so the
  walker can start the next frame.
* The walker clears the tags after the frame_toggle of every lane matches
  its count, and before it takes the next offer.
* The offer for a slot follows the end of the previous warped frame (the
  slot becomes the oldest), so prefetching a frame never overlaps the lanes
  of the one before. The toggle check in the walker is a second guard.
* The model's slots are walks in the order they are offered. A walk or offer
  that the feature input withdraws, because the frame pairs with the other
  slot, ends as a slot freed unwarped does (rule "slot freed unwarped"), and
  the withdrawn list is offered again later as a new walk. Lists out of
  frame order therefore need no rule of their own in the model.
* A part becomes ready only when every fill issued up to its confirmation is
  written, counted over all parts. Counting only a part's own fills lets
  part_ready overtake a part whose fill is still outstanding.
* An epoch invalidation removes lines two epochs back. Removing the slowest
  lane's own epoch fails (epoch_kills_current), and one epoch back would
  still be safe.
* A lane's progress stays at 0 through a passed-through frame.

Not run
=======

The three-channel arbitration run restricts lane 1 to one bank, and the
unrestricted run did not finish in five minutes. The cache model's liveness
property is not checked with three groups, so epochs at the design's ratio
are checked for deadlock but not for liveness. No run covers more than two
lanes, a line of more than one column, or reset.
