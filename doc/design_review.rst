=========================
Raiatea-TNR design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below gives the failing case, its severity, the
change made to the plan (or the reason for none) and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lanes at one sample every two cycles had no margin: cold misses on
       row 0 and fill writes stealing bank cycles brought the 1024 x 32
       workload to 0.47 to 0.49 samples per lane per cycle.
     - serious
     - Lanes pipelined for one sample per cycle, the configuration copied
       at list start so the walker can start before the first beat, 32
       outstanding bursts, fill beats buffered and written into free bank
       cycles.
     - ``workload`` with the goal on ``bench_samples_per_lane_cycle``
   * - R2
     - A cache reach of 1,536 samples could not carry 8K60: a 7680-wide
       frame evicted every block before the next row reused it.
     - serious
     - Lines of 4 words by 2 rows, 512 lines, index {by[0], bx[7:0]}: a
       reach of 6,144 samples and four rows.
     - ``wide`` with its throughput figure
   * - R3
     - A 24-bit vertex sum overflowed for 40 features of weight 63 with
       dx = 256 around one vertex (S_x = 10.3 M).
     - serious
     - Sums of 48 bits and weights of 32, then a conversion pass into the
       data term, gain and two solution copies.
     - ``dense``, compared with the reference model; mesh unit bench
   * - R4
     - Frame-static registers could not change while enabled, so every
       frame read the base address being written.
     - serious
     - Registers writable at any time and copied into a shadow copy at
       each list start.
     - ``altbase``, including a list of eight features that ends before
       its copy is taken
   * - R5
     - The mesh pipeline was longer than the smallest frame.
     - moderate
     - Minimum frame 512 x 32 (12,288 cycles), SWEEPS at most 16, pipeline
       11,937 cycles measured.
     - ``b2b``; mesh unit bench cycle count
   * - R6
     - A ring reset changed registers that the core was using mid-frame.
     - serious
     - Shadow copies taken by a four-phase handshake; a ring reset leaves
       the copies in use untouched.
     - ``ring`` (ring reset mid-frame, checked against the model)
   * - R7
     - Lists lost their pairing with frames after a core reset.
     - serious
     - Frame numbers on both streams; lists pair with frames by number; a
       frame without its list passes through.
     - ``resets``
   * - R8
     - Root clock gates closed during reset, so gated registers never saw
       it.
     - serious
     - Gate enables forced on during reset and for one cycle after it.
     - ``resets`` from an uninitialised start; the four-state reset
       simulation
   * - R9
     - A steep cell made one group need two lines of one index, and the
       walker and lanes deadlocked.
     - serious
     - Degenerate cells are flagged by the homography unit, and the walker
       passes every part whose lines include two lines of one index.
     - Murphi cache model; ``extreme``
   * - R10
     - A frame-static write could be accepted while ENABLE was being
       cleared.
     - moderate
     - The core reads only its shadow copy, and writes are refused while a
       copy is taken.
     - ``ring`` (writes in every phase of the handshake)
   * - R11
     - The first floorplan put 62,000 cells in one region at 80 to 87%
       density.
     - serious
     - All macros in seven mirrored pairs along each of the north and
       south edges and one middle logic band, with the tile banks facing
       the lanes.
     - first placement: region densities, congestion map, layout picture
   * - R12
     - A same-cycle stall across the die took about 680 ps against 666.7.
     - serious
     - Losses held at the crossbar centre and replayed, registered ready
       on every tap channel, delay line as a FIFO with valid bits, tready
       from a register.
     - placed timing at the slow corner; ``conflicts`` (at one lane only
       forced fill writes take a bank from a tap, since the four taps of
       one sample never share a bank, so the run adds a frame zoomed out
       four times whose taps often need a word their bank did not just
       read)
   * - R13
     - The cell estimate left out the tags, the return crossbar and the
       hold buffers of about 2,600 SRAM input pins.
     - moderate
     - Estimate raised, SRAM clock pins balanced early, LANES set after the
       first synthesis.
     - first synthesis and placement counts in the run table; the SRAM
       clock record (each SRAM clocked up to 20 ps before its registers,
       hold into the SRAMs 15.7 to 40.6 ps before repair, fast-corner hold
       +8.7 ps at sign-off)
   * - R14
     - Full-size frames do not fit the bench's time budget.
     - moderate
     - Full width by a 7680 x 32 frame in the bench, full height by a
       512 x 4320 frame in a test of the project's own.
     - ``wide``; ``tests/tall``

Second review
=============

These cases were found by reading the plan after the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A group whose footprints cover input rows 1 to 4 needs lines
       by = 0 and by = 2, which share an index, although no more than four
       rows are spanned. The walker cannot replace the first line before
       the lanes pass the group, and the stream stops.
     - serious
     - The walker checks each part's own lines and passes a part that
       needs two lines of one index. Three consecutive rows always fit.
     - Murphi cache model, case (a); ``extreme`` at two lanes and more
       (a part of one sample never spans more than three rows)
   * - S2
     - A group that straddles two cells whose transforms disagree along
       the shared edge can need two lines of one index with neither cell
       flagged.
     - serious
     - Groups end at every cell boundary, and each part is checked on its
       own.
     - Murphi cache model, case (b); ``extreme`` at two lanes and more
   * - S3
     - The copy at list start can mix old and new values of a group of
       registers that software writes one by one, and a write during frame
       N may miss the list that was meant to carry it.
     - serious
     - CTRL.HOLD delays the copy while software writes a group. A write
       applies to the next list whose copy is taken after it.
     - ``ring``
   * - S4
     - Tags name no frame, so a line left resident by frame N can hit in
       frame N+1 and return the frame before.
     - serious
     - At the end of a frame the walker waits until every lane is done,
       then clears every valid bit before its first lookup of the next
       frame.
     - Murphi cache model, case (c); cache unit bench; ``altbase``
       (two frames shifted 28 rows, which at two lanes the epoch
       invalidation already clears)
   * - S5
     - A frame that arrives before its list could either wait or pass.
     - moderate
     - Decided at the frame's first beat: if the first word of its list
       has been accepted the frame waits for its transforms, otherwise it
       passes and its list is discarded when it arrives.
     - ``resets`` (pairing cases)
   * - S6
     - The output was undefined where the warp leaves the previous plane,
       about 28% of the workload's samples.
     - moderate
     - Every tap coordinate is clamped to its plane's edges, in the
       walker, the lanes and the reference model alike.
     - ``workload``; reference model self-test

Formats review
==============

The number formats of the cell grid were changed after RTL freeze so that an
identity mesh maps every sample onto itself (specification, Identity mesh).
The changed sections were reviewed like the plan, with the requirements and
the specification only, by working every allowed frame size through the
formulas with a script of the reviewer's own. Every luma and chroma sample
of every allowed size maps onto itself, with at most 0.00928 sample of
error in x and 0.00635 in y before rounding, and no clamp acts.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The interface asked only for W a multiple of 8 and H even. At
       W = 384 RCP_CW is 2^24, which its 24-bit field holds as 0, so every
       sample maps to X = 0; every width below 392 and every height below
       18 overflows a field.
     - moderate
     - The interface states the ranges of the frame size (W a multiple of
       8 from 512 to 7,680, H even from 32 to 4,320) and why.
     - identity sweep (every allowed size)
   * - F2
     - The specification named two make targets of the sweep that did not
       exist yet.
     - moderate
     - The targets were written with the sweep.
     - ``make check-identity-sweep``, ``make check-identity-sweep-old``
   * - F3
     - The specification said H from 32 to 4,320 without its step; at
       H = 33 the chroma plane is undefined.
     - minor
     - H is even, as in the interface.
     - identity sweep (even heights)
   * - F4
     - A sweep of luma samples alone would not see a chroma rounding
       fault: without it chroma sample 1 at 7,680 wide gives X = 31.
     - minor
     - The sweep maps the chroma planes too.
     - identity sweep (chroma)
   * - F5
     - "The truncation of r costs less than 1/64 sample" fails in a cell
       near the flag limit (7680 x 4320, cell (0, 0), gq = 2,011,712,
       sample (308, 0): 0.01717 sample).
     - minor
     - The sentence is removed. No requirement bounds the accuracy of a
       non-identity map; the RTL and the model compute the same bits.
     - position map unit bench
   * - F6
     - The 23/32 sample given for the rounding of CELL_W alone could not
       be reproduced; the largest is 17/32 (1,016 wide, sample 1,015).
     - minor
     - Figure corrected.
     - identity sweep on the old formats
   * - F7
     - Where a reciprocal rounds down, a sample on a vertex line falls in
       the cell before it with u or v = 65,535 (every inner vertex row at
       4,320 high), so the two grids are one only up to that rounding.
       With a non-identity mesh that sample is mapped by the other cell.
     - minor
     - Stated in the specification. The cell of every sample is defined
       by the formula, which the RTL and the model share.
     - position map unit bench (cell boundaries at 7680 x 4320)
   * - F8
     - The README and the model checking document still cited the
       removed Known limits section.
     - minor
     - References removed.
     - \-
   * - F9
     - The specification called the 1/8 sample bound and the size range
       a requirement, which the requirements do not state in those words.
     - minor
     - Worded as the specification's bound and the interface's sizes.
     - \-
   * - F10
     - "x R < 24 x 2^28" used x for both the position and the product,
       and "i and j stay below their clamps" was loose (i reaches 23).
     - minor
     - Reworded: the clamps never act on a sample of an allowed frame.
     - identity sweep

Model checking
==============

The Murphi models of the tile cache (model checking document) found these
cases in the protocol as first written. Each is now a rule of the
specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A free test on half the 12-bit part range alone deadlocks when an
       index is needed again more than 2,048 parts after its last use.
     - serious
     - Lines last used two 1,024-part epochs before the slowest lane are
       invalidated.
     - Murphi ``cache_wrap``; ``wide`` (index reused 6,144 parts later);
       cache unit bench at 6,400 wide
   * - M2
     - Freeing a line only when every lane waits at its part deadlocks on
       a split group whose second part needs a line of the same block.
     - serious
     - A line is free once the slowest lane has reached or passed the part.
     - Murphi ``cache_blocks``
   * - M3
     - A lane that starts frame N+1 before the walker drops
       ``part_ready_any`` reads frame N's watermark and pass bits.
     - serious
     - ``walk_frame`` from the walker, compared with each lane's frame
       toggle.
     - ``handover``, whose frame height is chosen for the lane count so
       that the first frame ends in the second quarter of the part range;
       lane unit bench (fails on the old RTL)
   * - M4
     - A take in flight while its slot is freed lets the walker walk a
       dead slot for the next frame.
     - serious
     - The feature input holds the frame answer until the take is aborted
       or the offer has been gone a full cycle; an aborted walk is not
       counted.
     - ``handover`` (sweep around the take); feature-input unit bench
       (fails on the old RTL)
   * - M5
     - With 256 pass bits, a lead of 256 parts overwrites a bit still in
       use.
     - moderate
     - The walker stays fewer than 256 parts ahead.
     - Murphi ``pass_depth``; cache unit bench
   * - M6
     - An unsigned minimum of the lanes' progress across the wrap frees a
       line still in use.
     - serious
     - The slowest lane is found relative to an anchor past the walker.
     - Murphi ``unsigned_min``
   * - M7
     - A finished lane reporting part 0 holds back the walker's lead.
     - moderate
     - A finished lane does not count in the lead test.
     - Murphi ``finished_lanes_counted``
