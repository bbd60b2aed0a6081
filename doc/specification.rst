=======================================
Raiatea-TNR specification
=======================================

Raiatea-TNR is a temporal noise reducer for one camera stream. For every
frame it builds a 25 x 17 motion mesh from matched features, turns each of
the 24 x 16 mesh cells into a projective transform, and warps the previous
output frame onto the current one. Each output sample is the current sample
blended with the warped previous sample, with a weight looked up from their
difference. The block is one flat level, ``tnr``, in ASAP7 at 1.5 GHz
(666.7 ps) at SS, 0.63 V, 100 C, with 28 SRAM macros.

The ports and registers are specified in the interface document
(Raiatea-TNR interface). This document is the plan: function, arithmetic,
pipeline, the tile cache and its protocol, configuration, clocking, scan
and floorplan. Every number that verification needs is given here or in
the interface document, once.

Overview
========

A frame is processed in two overlapping phases. While frame N is warped,
the features of frame N+1 are stored, accumulated onto the mesh, solved and
converted into transforms in the second half of the transform buffer.
Feature lists and frames carry a 4-bit frame number and are paired by it.

.. table:: Units

   =====================  ===================================================
   module                 function
   =====================  ===================================================
   ``tnr_feat_in``        list slots, feature list store, frame pairing
   ``tnr_feat_accum``     bilinear accumulation into the vertex store, then
                          the conversion pass into data terms
   ``tnr_mesh_solver``    Jacobi sweeps over the vertex store
   ``tnr_homography``     closed-form square-to-quad transform per cell
   ``tnr_xform_buf``      transform buffer and its read arbiter
   ``tnr_pix_in``         input register, FIFO, frame decision, distributor
   ``tnr_warp_lane``      front (position) and back (taps, blend), x LANES
   ``tnr_warp_map``       position evaluation, shared by lanes and walker
   ``tnr_tap_xbar``       bank arbitration, tile cache banks, return words
   ``tnr_cache_ctrl``     tags, prefetch walker, read bursts, fill beats
   ``tnr_pix_out``        beat assembly and the output stream
   ``tnr_ring_node``      ring protocol and the ring register file
   ``tnr_cfg_snap``       snapshot handshake and status crossing
   ``tnr_clock_ctrl``     root clock gates and their enable registers
   =====================  ===================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``tnr_sram_256x64``, ``tnr_sram_256x128``, ``tnr_clock_gate`` and
``tnr_sync``.

The sizing parameter ``LANES`` (2 to 5, or 1 as given below) sets the
number of warp lanes. Sample s of a row, counted across beats, goes to lane
s mod LANES. Each lane accepts one sample per cycle. The requirement is half
of that, sustained over the 1024 x 32 workload, so the other half absorbs
fills, conflicts and misses.

LANES is 1. The range of 2 to 5 gives way where synthesis gives more cells
than the full sign-off can run in the memory of the build host, which is
about 110,000 synthesized cells in ASAP7. Synthesis gave 319,867 cells at
four lanes (first synthesis of the full RTL), 142,314 at two lanes (commit
a8b647b) and 108,664 at one lane (``make synth LANES=1`` on the RTL that
introduced the one-lane default). One lane carries 0.5 sample per cycle at
the required rate, which is 750 Msample/s at 1.5 GHz. A frame of W x H
carries 1.5 W H samples (luma and two chroma planes of a quarter each), so
one lane is enough for 4K (3840 x 2160) at 60 frames per second, which needs
746 Msample/s, or for 8K at 15. Four lanes were planned for 8K60. The cell
count stays above the plan of about 82,000 placed cells because the lane and
the walker evaluate the exact projective map per sample, the mesh units use
exact dividers, and the 512 tags and their last-use fields are flip-flops.

Number formats
==============

All arithmetic is on integers. ``>>>`` is an arithmetic shift (floor
towards minus infinity), ``/`` truncates towards zero unless floor is said,
and ``sat16`` saturates to the signed 16-bit range. The reference model
(``tb/tnr_model_pkg.sv``) computes exactly these expressions, and the RTL
must give the same bits.

Positions are luma-equivalent: a chroma sample (xc, yc) is evaluated at
x = 2 xc, y = 2 yc, and the resulting position is halved (``>>> 1``) into
chroma units.

Cell of a position
------------------

Software writes the cell sizes and their reciprocals::

   CELL_W = ceil(16 W / 24) = (2 W + 2) div 3      CELL_H = H        (1/16 luma sample)
   RCP_CW = round(2^32 / CELL_W)                   RCP_CH = round(2^32 / CELL_H)

The reciprocals are taken of the rounded cell sizes, not of W and H, so
that the cell grid of a position and the vertex positions of the
homography (``i * CELL_W``, ``j * CELL_H``) are one grid, up to the
rounding of the reciprocal: where it rounds down, a sample on a vertex line
falls in the cell before it with u or v = 65,535 (every inner vertex row at
4,320 high). CELL_W is rounded
up so that the 24 cells cover the whole width. RCP_CW has 24 bits (342 to
5,120 for CELL_W at W from 512 to 7,680) and RCP_CH 28 bits (2^27 at
H = 32).

For a luma-equivalent position (x, y)::

   ux = x * RCP_CW      i = min(ux >> 28, 23)    u = min((ux >> 12) - (i << 16), 65535)
   vy = y * RCP_CH      j = min(vy >> 28, 15)    v = min((vy >> 12) - (j << 16), 65535)

u and v are the unsigned Q0.16 coordinates inside cell c = 24 j + i. The
clamps never act on a sample of an allowed frame (section Identity mesh).

Feature accumulation
--------------------

A feature gives x, y (luma), dx, dy (signed, 1/16 sample) and a weight w of
0 to 63. With fu = (ux >> 20) & 255 and fv = (vy >> 20) & 255 (where the
clamp of i to 23 applies, fu is 255, and likewise fv)::

   w00 = (w * (256 - fu) * (256 - fv)) >> 8     vertex (i,   j)
   w10 = (w * fu * (256 - fv)) >> 8             vertex (i+1, j)
   w01 = (w * (256 - fu) * fv) >> 8             vertex (i,   j+1)
   w11 = (w * fu * fv) >> 8                     vertex (i+1, j+1)

For each of the four, ``Sx += wk * dx``, ``Sy += wk * dy`` (48-bit signed)
and ``W += wk`` (32-bit unsigned). Sums start at zero for every list.
Features are applied in list order; the sums do not depend on order.

Vertex v = 25 j + i lives in vertex bank v mod 2 at address v div 2.
Because 25 is odd, a vertex and its four neighbours are always in opposite
banks. During accumulation a word holds ``Sx`` in [47:0], ``Sy`` in [95:48]
and ``W`` in [127:96].

Conversion pass
---------------

Each vertex's sums are turned into a data term and a gain. Let R be
``RIGIDITY`` (16 bits). With ``k = max(0, bitlen(W) - 16)``::

   if W == 0:   tx = 0, ty = 0, gain = 0
   else:        tx = sat16((Sx >>> k) / (W >> k))
                ty = sat16((Sy >>> k) / (W >> k))
                T = W + R, m = max(0, bitlen(T) - 16)
                gain = min(65535, ((W >> m) << 16) / (T >> m))

The word then holds tx [15:0], ty [31:16], gain [47:32], zero [63:48], the
solution copy A (x [79:64], y [95:80]) and copy B (x [111:96], y
[127:112]). Both copies start as (tx, ty).

Mesh solver
-----------

``SWEEPS`` (1 to 16; 0 counts as 1 and larger values as 16) Jacobi sweeps
run over all 425 vertices. Sweep s reads copy A when s is even and copy B
when s is odd, and writes the other copy. For vertex (i, j) with old value
p, the four neighbours (i-1, j), (i+1, j), (i, j-1), (i, j+1) are read from
the same copy, and a neighbour outside the mesh is replaced by p::

   avg  = (n0 + n1 + n2 + n3) >>> 2
   new  = sat16(avg + (((t - avg) * gain) >>> 16))

for x and y separately. The solution is the copy written by the last sweep
(copy B after an odd count, copy A after an even one).

Homography
----------

The corners of cell (i, j) in the previous frame, in 1/16 luma sample, are
vertex positions::

   X(i', j') = i' * CELL_W + sx(i', j')        Y(i', j') = j' * CELL_H + sy(i', j')
   p0 = (i, j)   p1 = (i+1, j)   p2 = (i+1, j+1)   p3 = (i, j+1)

The square-to-quad transform maps (u, v) = (0,0), (1,0), (1,1), (0,1) to
p0 to p3::

   sx  = x0 - x1 + x2 - x3          sy  = y0 - y1 + y2 - y3
   dx1 = x1 - x2    dx2 = x3 - x2   dy1 = y1 - y2    dy2 = y3 - y2
   den = dx1 * dy2 - dx2 * dy1
   gq  = ((sx * dy2 - dx2 * sy) << 24) / den        (Q.24)
   hq  = ((dx1 * sy - sx * dy1) << 24) / den

so that X = x0 + ((x1 - x0)(1 + g) u + (x3 - x0)(1 + h) v) / (1 + g u + h v).
The stored coefficients are::

   A = ((x1 - x0) * ((1 << 24) + gq)) >>> 12        B = ((x3 - x0) * ((1 << 24) + hq)) >>> 12
   D = ((y1 - y0) * ((1 << 24) + gq)) >>> 12        E = ((y3 - y0) * ((1 << 24) + hq)) >>> 12
   C = x0 << 12                                     F = y0 << 12
   G = gq                                           H = hq

A, B, C, D, E and F are signed 32-bit values in 1/65536 luma sample; G and H
are signed 28-bit values in Q.24. A cell is flagged, and its samples are
passed through, when den is zero, or the magnitude of gq or hq is 2^21 (1/8) or more, or
any of A to F does not fit in 32 bits. A flagged cell stores zero in every
field but the flag.

Cell c of the frame's slot uses two 128-bit words at address 2 (c div 3)
and 2 (c div 3) + 1 of transform macro c mod 3 of its half::

   word 0: A [31:0]  B [63:32]  C [95:64]  D [127:96]
   word 1: E [31:0]  F [63:32]  G [91:64]  H [123:96]  FLAG [127]

Position of a sample
--------------------

For a sample of cell c with coordinates (u, v)::

   P  = A * u + B * v               Q  = D * u + E * v           (Q.32 sample)
   DN = G * u + H * v + (1 << 40)                               (Q.40)
   dq = clamp(DN >>> 24, 32768, 131071)
   r  = (1 << 34) / dq                                           (Q.18)
   SX = ((C >>> 11) << 24) + (P >>> 21) * r                     (Q.29 sample)
   SY = ((F >>> 11) << 24) + (Q >>> 21) * r
   X  = (SX + 2^23) >>> 24      Y = (SY + 2^23) >>> 24          (luma, Q.5)
   X  = (SX + 2^24) >>> 25      Y = (SY + 2^24) >>> 25          (chroma, Q.5)

X and Y are positions with five fraction bits, rounded to the nearest
1/32 sample of their plane. The numerators carry only the offset from
corner p0, which keeps the products narrow.

Identity mesh
-------------

A mesh whose solution is zero at every vertex must map every sample onto
itself, so that a static scene is blended with its co-located previous
sample. The bound is 1/8 sample in both axes at every allowed frame size
(W a multiple of 8 from 512 to 7,680, H even from 32 to 4,320). The
formats above give the sample itself, X = 32 x and Y = 32 y, in both
planes.

With a zero solution every cell is a rectangle, so gq = hq = 0, dq = 2^16,
r = 2^18, A = CELL_W << 12, C = i CELL_W << 12 and B = 0. Let
a = CELL_W / 16 be the cell width in samples and R = RCP_CW = 2^32 (1 + d)
/ CELL_W with ``|d| <= CELL_W / 2^33``. Before the final rounding the
position SX / 2^29 of luma sample x differs from x by three terms:

.. table:: Error of the identity map before rounding, in luma samples

   ============================  ===============================  ==============
   source                        bound                            at 7,680 wide
   ============================  ===============================  ==============
   rounding of RCP_CW            x d < W (2 W / 3 + 1) / 2^33     +-0.00458
   truncation of u to Q0.16      a / 2^16, downwards              -0.00488
   truncation of P >>> 21        2^-11, downwards                 -0.00049
   ============================  ===============================  ==============

The sum lies within -0.00995 and +0.00458 sample, inside the 1/64 sample
that the rounding to the nearest 1/32 absorbs, so X = 32 x. The same terms
in y are at most H^2 / 2^33 = 0.00217, H / 2^20 = 0.00412 and 0.00049
(4,320 rows), so Y = 32 y. A chroma sample is evaluated at twice its
index, its error in chroma samples is half of that in luma samples, and
its rounding unit is 1/32 chroma sample, so it also maps onto itself. The
grid covers the plane (CELL_W is rounded up, and ux stays below 24 * 2^28
for every x below W, because 24 * 2^28 / W exceeds W / 2), so the clamps of
i and u never act on a sample of an allowed frame.

The earlier formats (RCP_CW = round(2^16 x 24 / W) with 16 fraction bits,
CELL_W = round(16 W / 24), truncated positions) were off by up to 586/32
sample over the allowed widths (7,544 wide, sample 7,536), 239/32 sample
at 7,680 wide (RCP_CW = 205), 3.7 samples near the right edge at
3,840 wide (410 for 409.6) and up to 17/32 sample from the rounding of
CELL_W alone (1,016 wide, sample 1,015). ``make check-identity-sweep`` maps every
luma sample of every allowed width and every row of every allowed height
through the reference model with a zero solution, and fails when a
position is more than 1/8 sample off or not the sample itself;
``make check-identity-sweep-old`` runs the same sweep on the reference
model and register formulas of the frozen RTL and must fail.

Footprint, taps and edges
-------------------------

With plane width Wp and height Hp (luma: W x H, chroma W/2 x H/2)::

   x0 = X >>> 5   fx = X & 31      y0 = Y >>> 5   fy = Y & 31
   xa = clamp(x0, 0, Wp-1)   xb = clamp(x0+1, 0, Wp-1)
   ya = clamp(y0, 0, Hp-1)   yb = clamp(y0+1, 0, Hp-1)

A position outside the plane therefore uses its nearest edge samples. The
four taps are the words (xa div 6, ya), (xb div 6, ya), (xa div 6, yb) and
(xb div 6, yb); identical taps are one request. The samples are::

   top = s(xa, ya) * (32 - fx) + s(xb, ya) * fx
   bot = s(xa, yb) * (32 - fx) + s(xb, yb) * fx
   prev = (top * (32 - fy) + bot * fy + 512) >> 10

Blend
-----

::

   index = |cur - prev| >> 5                  (0 to 31)
   w     = BLEND[index]                        (8 bits)
   out   = (cur * (256 - w) + prev * w + 128) >> 8

A passed-through sample leaves unchanged (out = cur).

Frames, lists and slots
=======================

Lists and frames
----------------

A feature list is stored in one of two slots. Slot s owns half s of the
feature lists (two 256x64 macros, entry k at address k mod 256 of macro
2 s + k div 256), half s of the transform buffer (macros 3 s to 3 s + 2) and
shadow copy s of the configuration. The vertex store is shared, since lists
are processed one at a time.

When the first word of a list (tuser[0]) is accepted, the list takes a free
slot, the configuration snapshot of that slot is started and the count of
dropped features is cleared. If no slot is
free, ``s_axis_feat_tready`` is low. A list whose number n lies behind the
last frame that started (``(last - n) mod 16`` from 0 to 7), or whose number
a slot already holds, is consumed and discarded. Features after the 512th
are dropped and counted. At tlast the list is complete; the accumulator,
solver and homography unit then process the slots in list order, and the
slot becomes ready.

A frame's first beat decides its mode. If a slot holds the list of the same
number (in any state), the frame waits until that slot is ready and is then
warped if its copy has ENABLE set and the block has history; otherwise it
is passed through and its slot is freed. If no list of that number has been
accepted, the frame is passed through and a list of that number that
arrives later is discarded. Slots whose numbers lie behind the new frame
are freed. The block has history when the previous frame since the core
reset was paired with a list whose copy had ENABLE set.

The prefetch walker may start on a frame before its first beat: when the
oldest slot is ready, its copy has ENABLE set, the block has history and
the previous frame's lanes are done, the slot is offered to the walker.
Lists need not arrive in frame order, so the next frame may pair with the
other slot. From the decision to warp a frame until its last beat has left,
only that frame's slot is offered, and a walk or offer of the other slot is
withdrawn; that slot stays ready for its own frame. If the offered or walked
slot is freed without being warped, or is withdrawn, the walker is told to
abort: it stops issuing, waits for its outstanding bursts, and clears the
tags. A take that arrives after the offer was withdrawn counts as a take of
the withdrawn slot and is answered with an abort. A frame whose decision
frees or withdraws the offered or walked slot is answered only after that
handshake is complete, that is once the walker has taken the slot and been
told to abort, or has not taken it and no longer sees the offer.
No slot is offered while a frame that was passed through but gave the block
history has not yet left the output port, because the walker would read
the previous-frame buffer before that frame is written into it. The
walker's first read request then comes at least 39 cycles after that
frame's last output beat, which is the margin given to the path that
writes the output stream into memory.

Pipeline budget
---------------

For 512 features and 16 sweeps at 1.5 GHz the vertex store clear takes 214
cycles, accumulation 2,058 (two read-modify-writes a bank for each
feature, the two banks in opposite order so that no forwarding is needed),
the conversion pass 872 (two cycles a vertex through a shared ring
divider), 16 sweeps of 426 cycles 6,839 (consecutive sweeps overlap), and
the homography unit 1,954 (five cycles a cell). That is 11,937 cycles,
measured in the mesh unit bench, within the 12,288 cycles of the smallest
frame (512 x 32 with chroma at two samples a cycle). The schedules do not
depend on the data.

Every sweep writes its result into both solution copies and the next
sweep reads copy A; the solution is the same as with the alternating
copies described above.

Warp lanes
==========

A lane has a front and a back. The front follows the lane's positions in
the frame (plane, row, sample s = LANE + k LANES), finds the cell of each
sample, reloads the cell's coefficients from the transform buffer when the
cell changes, and evaluates the position with ``tnr_warp_map``. It depends
only on positions, so it runs ahead of the samples. The back holds the
current samples in its delay line (a FIFO with valid bits), waits until the
walker has made the sample's part ready, issues the four taps, collects the
returned words in per-tap FIFOs, selects the samples, interpolates, looks up
the weight and blends.

The taps are four in-order channels to the crossbar with a valid and ready
handshake. The lane's request registers and the crossbar's ready are
registers, so a tap that loses arbitration is held at the crossbar centre
and issued again in the next cycle, and no stall crosses the die in one
cycle. Words return in request order on each channel.

Groups and parts
----------------

Group k of a row holds samples k LANES to k LANES + LANES - 1. A group ends
at every cell boundary, so it has one part, or two where a boundary falls
inside it. Part numbers count through the frame (luma rows, then Cb, then
Cr) as 2 q for the first part of the q-th group and 2 q + 1 for its second
part, modulo 4096 (``PART_W`` = 12 bits). Each lane reports as its progress
the part of its oldest sample whose taps are not all granted.

At one lane a group is a single sample. It never splits, every part number
is even, and the first and last sample of a part are the same sample.

Tile cache
==========

Organisation
------------

A tile word (wx, y) holds samples 6 wx to 6 wx + 5 of row y of a plane in
bits [59:0] (sample k at [10k+9:10k]); bits [63:60] are spare. It lives in
bank (wx mod 4) + 4 (y mod 4) at address bx[7:0]. A line is 4 words by 2
rows with bx = wx div 4 and by = y div 2; the cache is direct-mapped over
512 lines with index {by[0], bx[7:0]}. A footprint covers words wx and wx+1
of rows y and y+1, so its taps never meet in one bank except when they are
the same word. The tag of a line holds valid, the plane, by[11:1] and bx[8].

In memory, row y of plane p starts at ``{BASE_p, 8'h00} + y * STRIDE_p``
and word wx at byte 8 wx of the row. A line row is one burst of two 16-byte
beats (ARLEN = 1) at ``row start + 32 bx``; beat k carries words 2 k and
2 k + 1 in its low and high halves. STRIDE must be at least 32 ceil(Wp / 24)
bytes.

Walker
------

The walker steps the same transforms as the lanes, one part per cycle, at
most 1,024 samples and 256 parts ahead of the slowest lane. At one lane only
even part numbers occur, which limits the lead to 128 samples. For each part
it evaluates the positions of its first and last sample with
``tnr_warp_map``. At one lane both are the same sample, so a single map
gives both ends, and an assertion in the RTL checks that their coordinates
are equal. Within one cell the exact map is monotonic along a row, so these two
positions, widened by 2/32 sample on each side for rounding, bound every
footprint of the part. The walker clamps the box as the taps are clamped,
and lists the lines that its footprints touch.

A part whose lines include two lines of one index (by and by + 2 at the
same bx) is passed through: its pass bit is set and nothing is fetched.
Because an index holds two adjacent line rows, three consecutive input rows
always fit, so such a part is one whose box spans more than three rows.
The box of a single sample spans at most three rows, so at one lane no part
is passed this way. Samples of a flagged cell are passed through as well.
Whether lines are read for the samples of a flagged cell is free.

For each line of a part the walker looks up the tag. A hit renews the
line's last use to this part. A miss on a line that is invalid, or whose
last use the slowest lane has passed, sets the new tag and last use and
issues its two bursts. A miss on a line still in use stops the walker until
the lanes pass that use. At most 32 bursts are outstanding.

The part becomes ready when every burst issued up to its confirmation has
been written into the banks. ``part_ready`` is the newest ready part, and
``walk_pass`` holds the pass bit of part p at index p mod 256. A lane issues
the taps of a sample only once its part is ready; passed samples do not
wait.

At the end of a frame the walker waits until every lane has passed the last
part, and then clears every valid bit before the first lookup of the next
frame, so no line of one frame can hit in the next. ``part_ready_any``
falls as soon as every lane has finished the frame, and the sample path
starts a new frame in the lanes only after the previous one has left them.

The walker also drives ``walk_frame``, its count of taken walks modulo 2. It
toggles when the walker takes an offer and toggles back when that walk is
aborted. A lane uses ``part_ready``, ``part_ready_any`` and ``walk_pass``
only while ``walk_frame`` differs from its own ``frame_toggle``. A lane that
starts a frame before the walker has taken it therefore waits, instead of
testing its parts against the previous frame's watermark and pass bits.

A lane counts a tap as passed only once its word has returned, since a
transferred tap can wait at the crossbar centre. Last use is held per line
in blocks of 64 parts, which is conservative; a line is also free when
every lane waits at the part being looked up, so a block never blocks
itself. Part numbers wrap at 4,096, so a line that an index has not used
for a long time could read as in use forever: whenever the slowest lane
enters a new 1,024-part epoch, every line last used two epochs before is
invalidated. A line whose second row lies below its plane is filled by one
burst. At most 16 lines are being filled at once.

The walker and every lane front evaluate positions with the same
``tnr_warp_map``. It gives r = 2^34 / dq from a 32-piece quadratic table
(generated by ``scripts/map_reciprocal_table.py``) whose estimate is exact
or one too large, corrected from the low bits of the estimate times dq.
The map is a pipeline of nine stages (``MAP_LATENCY``): input registers,
the Booth rows of the numerators and the denominator, their sums, the
table piece and the square of its offset, the two products of the
estimate, the estimate, the products with the numerators, their sums with
the correction test, and the corrected and saturated position. Each stage
holds at most one multiplier or one carry-propagate adder, since the slow
corner leaves no room for two.
Because cells whose G or H has a magnitude of 1/8 or more are flagged, dq lies within
[49152, 81919] for every cell that is used, so the clamp of dq never acts.

Fills and arbitration
---------------------

RREADY is high outside reset. Each returned beat is queued in a four-beat
buffer in the crossbar. Per bank and cycle the crossbar grants, in order: a
forced fill write (the buffer is full), then taps in fixed lane order (lane
0 first), then a waiting fill write. A beat is written in one cycle into its
two banks. Taps asking one bank for one address are granted together. The
grant drives the SRAM address in the same cycle. A response other than OKAY
is written like data and sets the sticky ``AXI_ERROR`` status bit.

Latency
-------

From the input handshake of a beat to the output handshake of the same beat
there are at most 22 cycles when the walker is ahead and no tap loses
arbitration. The current-sample delay line is sized to that. The budget
below is for four lanes; at two and three lanes a beat puts two samples
into one lane, which adds one cycle (21 in all). At one lane the four
samples of a beat enter the lane in four consecutive cycles, which adds
three, and the sample path takes the last sample of the beat straight from
the lane instead of staging it, which saves one (22 in all). The bound
holds for every beat after a frame's first row, passed or warped; the first
row waits for the frame's decision and, when warped, for the front. A tap
that asks for a bank in the cycle of a forced fill write (Fills and
arbitration) loses it and asks again in the next cycle. So at one lane, the
built configuration, with the walker ahead, a beat after the first row
leaves within 22 cycles plus one for each cycle in which a forced fill
write holds back a tap of the beat or of a sample ahead of it in its lane.
A fill write is forced when the fill buffer is full, which the timing of
the read data decides, and no condition at the ports is stated under which
it is never forced, so the block bounds the latency at the ports by no
fixed number. The latency run of the bench (a beat offered every 12 cycles,
read data returned 100 cycles after each request, the output always ready,
the frame's walk started before its first beat) fails any beat after the
first row that takes more than 22 cycles; it judges only the frame it
draws. Other lane counts have the budget below and no figure at the ports.

.. table:: Cycle budget of a beat

   =========  =======================================================
   cycle      stage
   =========  =======================================================
   0          input handshake into the ungated input register
   1          input FIFO
   2          distributor into the lane's sample register
   3          lane sample FIFO
   4          tap issue (part readiness worked out ahead)
   5          tap transfer to the crossbar
   6 to 8     grant and SRAM address, bank register, return register
   9          returned word captured, samples selected
   10 to 13   horizontal and vertical interpolation
   14 to 17   blend index, weight, blend, final add
   18, 19     beat assembly in the sample path
   20         output handshake
   =========  =======================================================

Configuration
=============

The ring register file lives in the ring domain. Frame-static registers can
be written at any time. At each list start the core raises a snapshot
request for the list's slot. The ring side waits while CTRL.HOLD is set, so
software can make a group of writes atomic. It then freezes the registers
(writes are refused with an error response) and acknowledges; the core
copies them into the slot's shadow copy, drops the request, and the ring
side drops the acknowledge and unfreezes. A write therefore applies to the
next list whose copy is taken after it. STATUS is synchronized from the
core to the ring domain.

Resets
======

Each reset is synchronized in its own domain by ``tnr_sync`` and drives
synchronous resets. While a domain is in reset its ports accept nothing,
and the root clock gates are held open. The behaviour of each reset alone,
and the minimum lengths, are given in the interface document.

Clock gating and idle power
===========================

Three root gates sit beside the clock entry: the lanes, crossbar and sample
path; the cache controller; and the mesh units. Their enables are registered
one cycle ahead from activity anywhere in the block, are forced on during
reset and for one cycle after it, and are woken by an arriving tvalid. The
first beat is held in an ungated input register meanwhile. In ``shift``,
``scan_en`` drives the test enable of every gate.

The block is idle when no stream beat is offered at either input or the
output, every accepted input beat has left the output port, no read burst
is outstanding and no list is held. A list is held from its first feature
until a frame start pairs it or drops it, unless it lay behind the last
frame on arrival. A list dropped by a later frame can still be in the mesh
units, so the block counts as idle only 12,288 cycles (one mesh run, within
the smallest frame) after the last drop. Counted from the first idle cycle
after a frame or after the core reset is released, each gate passes no
clock edge once the block has been idle for the cycles below.

.. table:: Gate closing after the block becomes idle

   ================  ======  ==================================================
   gate              cycles  what must finish first
   ================  ======  ==================================================
   sample path       13      after reset: two synchronizer stages, the lane's
                             map flush (``MAP_LATENCY`` cycles and one to end
                             it) and the enable register
   cache controller  7       after the last read beat of an aborted walk: the
                             crossbar's fill buffer, the bank write, the
                             registered write, the fill count, ABORT to CLEAR,
                             CLEAR to IDLE and the enable register
   mesh units        4       after reset: two synchronizer stages, the reset
                             tail and the enable register
   ================  ======  ==================================================

After a warped frame the walker has already returned to IDLE by the frame's
last output beat, since the lanes retire their last sample at least 11
cycles before it.

Scan
====

All flip-flops become scan flip-flops after the floorplan and are stitched
by location after global placement into 16 chains. Chains 0 to 14 hold the
core domain, balanced within 2%, and chain 15 the ring domain. No chain ends
on the first stage of a synchronizer. ``scan_en`` gets its own buffer tree.

Floorplan
=========

The die is a 2:1 rectangle sized at 56% standard-cell utilization of the
core area that the macros leave free. Macros stand in mirrored pairs along
the north and south edges with their pin edges facing a shared channel.

.. table:: Macro rows, west to east

   ======  ==============================================================
   edge    macros
   ======  ==============================================================
   north   vertex store, transform macros 0 and 1, feature lists 0 and 1,
           tile cache banks 0 to 7
   south   feature lists 2 and 3, tile cache banks 8 to 15, transform
           macros 2 to 5
   ======  ==============================================================

Streams enter on the west edge and leave on the east, the AXI read port is
on the north edge, and the ring, clocks, resets and scan on the south edge.
Signals use M1 to M7; M8 and M9 carry power only. The power grid has rails
on M1 and M2, straps every 5.4 um on M5 and M6, straps every 10.8 um on M7
(every 21.6 um until commit e02db2e, when the top of the channels between
the north SRAMs dropped 3.02% at sign-off against the 3% limit) and a mesh
every 21.6 um on M8 and M9, whose straps are the supply pins.

RTL freeze
----------

The RTL is frozen at commit 58841d6. Later changes need a reason from a
report, a review finding or a failing test. The frozen RTL synthesizes to
18,715 um2 of standard cells, 21,188 um2 with the allowance for the scan
flip-flops (33,918 registers), beside 25,281 um2 of macros. At 56%
utilization of the free core area, rounded to whole rows and sites, the
outline is fixed as:

.. table:: Outline at RTL freeze

   ===============================  ====================================
   item                             value
   ===============================  ====================================
   core                             355.32 x 178.20 um, from (1.08, 1.08)
                                    to (356.40, 179.28)
   die                              357.48 x 180.36 um, 64,475 um2
   free core (core less macros)     38,037 um2
   utilization of the free core     55.7%
   ===============================  ====================================

The flow holds the core at this outline (``TNR_CORE_WIDTH`` and
``TNR_CORE_HEIGHT`` in ``flow/config.mk``); a later netlist only changes the
utilization, 55.3% for the netlist synthesized for speed.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Commit e611b9c changes the RTL for the three groups of slow-corner setup
paths that the whole sign-off of commit df54940 and the flow after it still
missed (runs/rtl_after_freeze.rst); the function is unchanged:

- The homography unit counts the transform cell it writes as its macro row
  and bank (``xf_wr_row``, the cell divided by three, and ``xf_wr_bank``,
  its rest), and the transform buffer takes them as the write address, in
  place of dividing the cell number in the cycle of the write.
- Every walker FIFO keeps its count with the count plus one and minus one
  in registers, so that a push or a pop only selects the next values; the
  burst FIFO's pop comes from ``m_axi_rvalid`` after its input budget.
- The position map finds whether its reciprocal estimate is one too large
  from the stage-3 registers, beside the products' trees, and registers
  the flag in stage 4, a stage ahead of its use.

Commit 77cffad declares five register arrays as packed vectors, for the
sign-off rtl check, which pairs the netlist's registers by name with its own
reading of the RTL: in the whole run of commit 78f13cd that reading and
the netlist joined and named the rows of these arrays differently (787 RTL
and 768 netlist registers without a partner, 5,839 next states and 96
macro inputs unproved; runs/rtl_array_names.rst). The arrays are
``term_line`` of the mesh solver, ``bank_q`` of the tap crossbar,
``w_group`` of the tag lookup, and ``a2_product`` and ``a3_sum`` of the
fetch address. Every use indexes them as before, so the function and the
registers are unchanged; the bench gives the same figures.

Commit e1afe19 changes the number formats of the cell grid, because an
identity mesh blended a static scene against a shifted previous frame (up
to 586/32 sample at 7,544 wide and 239/32 at 7,680). The reciprocals RCP_CW and RCP_CH grow to
24 and 28 bits with 28 fraction bits and are taken of the cell sizes,
CELL_W is rounded up, RCP_CH moves to register 0x009, and positions are
rounded to the nearest 1/32 sample (sections Cell of a position, Position
of a sample and Identity mesh). The lane's and walker's position
accumulators and the feature accumulator's scaling product widen to match.
The formats were reviewed like the plan (design review document, formats
review). Synthesis gives 110,271 cells with 34,165 registers, against
108,025 and 33,904 before (runs/identity_mesh_formats.rst).

Commit 6fb4be6 changes the RTL for three cases of the bench that failed on
it (runs/frame_extent_slots.rst):

- The sample input takes ``tuser[0]`` as a frame start only outside a frame.
  It counts a frame's rows by tlast to find its last beat (interface,
  Sample streams) and drops beats between frames. The frame's first beat is
  marked in the meta entry, and the frame count and the history wait of the
  feature input count that mark instead of the output's ``tuser[0]``.
- A warp decision claims its slot, and a walk, take or offer of the other
  slot is withdrawn (Lists and frames), since the oldest ready slot need not
  be the frame's.
- ``STATUS.DROPPED`` is cleared when a list takes a slot.

Synthesis gives 108,877 cells with 34,224 registers.

Netlist freeze
--------------

The netlist is frozen with the RTL, constraints and flow of commit
6fb4be6, whose frame extent, slot claim and DROPPED count were the last base
change. Its base
database is ``build/flow/orfs/results/asap7/tnr/base/6_final.odb``, which
``make final`` builds from committed files at the flow's fixed eight
threads (``NUM_CORES``), with its DEF, netlist, SPEF and GDS beside it in
``build/flow/final``. The ECO scripts of the revision start from it.

Two builds of these inputs were compared with ``make compare-builds``: the
flow in a working checkout and the flow of the whole sign-off of commit
a5de8af in a clean clone. The database, the DEF, both netlists and the GDS
are equal (runs/frame_extent_slots.rst). The frozen netlist has 108,877
synthesized cells (34,224 registers) and 141,301 routed standard cells. Its figures are those of the README's targets
table, which names the run of each.

From the freeze on, the base's RTL, constraints and flow change only for a
reason from a report, a review or a failing test, and the revision's
changes are patches in ``eco/`` on copies of the frozen sources.

Useful skew
-----------

Registers at the end of a long one-cycle path whose own paths have time to
spare may be clocked later than the tree's mean: the flow gives them a clock
buffer of their own on their leaf net after the tree and again on the routed
design, keeping 20 ps on every path that they start. Registers on port
paths move at most 25 ps after the mean, inside the 33.3 ps that their port
budgets allow, and the scan paths into a delayed register are repaired for
hold in shift. In run v5 of runs/useful_skew.rst 817 registers were delayed
after the tree and 123 on the routed design, mostly the products of the
multipliers and the position map's first stages, and the latest register
clock came 83 ps after the mean (465.9 against 383.3 ps at the slow corner).

Model-checked rules
===================

The tile-cache protocol and the arbitration pipeline are model-checked as
described in the model checking document (Raiatea-TNR model checking).
The models settle these rules, which the RTL follows:

- A line is free once the slowest lane has reached or passed the part of
  its last use block; a rule that waits for every lane to wait at the part
  deadlocks when a split group's second part needs a line of the same
  block.
- The walker stays fewer than 256 parts ahead, since 256 pass bits would
  otherwise let part m + 256 overwrite the bit of part m.
- The slowest lane is found modulo 4,096 relative to an anchor past the
  walker, since an unsigned minimum across the wrap would free a line that
  a lane still needs.
- A lane that has finished its frame does not hold back the walker's lead.
- Flagged samples wait for their part like other samples, an aborted walk
  does not count as a walked frame, and tags are cleared after every lane
  has finished a frame and before the next offer.
- A lane trusts the walker's readiness and pass bits only while
  ``walk_frame`` differs from its ``frame_toggle``, since ``part_ready_any``
  falls a few cycles after the last lane finishes a frame and a lane can
  start the next frame in between.
- The feature input answers a frame that frees or withdraws the offered or
  walked slot only after the take or abort handshake is complete. Otherwise
  a take in flight could leave the walker on that slot while the lanes of
  the next frame use its parts and pass bits.

Revision 1: ECO 1 and ECO 2
===========================

Revision 1 is the frozen design with two functional ECOs. The frozen RTL
and testbench stay as they are, so the base database is rebuilt from them,
and each ECO is a patch on them (``eco/eco1.patch``, and ``eco/eco2.patch``
on top of it) that the build applies to a copy. ECO 1 is awaiting the
customer's approval, and ECO 2 is meant for the next stepping.

Rotating arbitration start (ECO 1)
----------------------------------

Per bank and cycle the crossbar grants, in order: a forced fill write, then
taps in an order that begins at a start that moves on by one every cycle,
then a waiting fill write. With two or more lanes the start is a lane, the
lanes follow it in ascending order modulo LANES, and within a lane channel
0 comes first. With one lane the bank's requesters are the four tap channels
of that lane, so the start is a channel and the channels follow it modulo 4.
The start is a register of two bits at one lane and at four lanes
(ceil(log2 LANES) bits at other counts). It is 0 during reset and counts on
every edge of the crossbar's clock, which is the gated clock of the lanes,
so it stands still while that gate is closed. Taps asking one bank for one
address are still granted together, and the grant still drives the SRAM
address in the same cycle.

The change was asked for because under strong rotation fixed lane order lets
lanes 0 to 2 hold a bank against lane 3. Lane starvation cannot arise at one
lane, since there is no other lane. The four taps of one sample always lie in
four different banks, so at one lane two taps meet on a bank only when a
channel that lags still holds a tap of an earlier sample. The rotating start
then decides which of them goes first, where the base let the lower channel
win. Words still return in request order on each channel, so the output of
the block does not change and the reference model needs no change for ECO 1.

Blend limit (ECO 2)
-------------------

A warped sample whose difference from its warped previous sample exceeds
the 10-bit frame-static limit ``BLEND_LIMIT`` gets zero blend weight, to
stop ghosting at occlusions::

   d     = |cur - prev|                        (0 to 1023)
   index = d >> 5
   w     = 0 if d > BLEND_LIMIT, else BLEND[index]
   out   = (cur * (256 - w) + prev * w + 128) >> 8

With the reset value 1023 no sample is cut and the block behaves as the
base. With 0 every warped sample leaves as cur, since a sample equal to its
predecessor blends to itself. A sample exactly at the limit keeps its weight.

The limit is compared beside the weight look-up (cycle 15 of the cycle
budget of a beat), from the signed difference that the blend already
registers, so the latency does not change. The compare is the carry out of
the difference's magnitude plus the limit's complement, taken by a tree of
generate and propagate terms four levels deep: an ECO copies the logic as
synthesis built it, and a carry that synthesis rippled through ten cells, as
it may wherever it reckons the path has time, cannot be rebuilt on the
routed base. It is snapshotted like every
other frame-static register: written in the ring domain, copied into the
shadow copy of a list's slot at the list start, and copied with the rest of
that copy into the sample path's frame copy when the frame starts.

Added registers
---------------

.. table:: Flip-flops added by the revision

   =====  =====  ======================================================
   ECO    flops  held in
   =====  =====  ======================================================
   1      2      arbitration start of the crossbar (at one and at four
                 lanes)
   2      40     ring register (10), the shadow copies of both list slots
                 (2 x 10), the sample path's frame copy (10)
   =====  =====  ======================================================

ECO 2 takes four times the 10 flip-flops of the estimate, which counted the
ring register alone. The limit must be copied as the other frame-static
fields are. The ring register can change at any time in another clock
domain, a list's copy is taken at its start while an earlier frame may still
be in the lanes, and a freed slot may take a new list's copy before the last
samples of its frame have left the lanes, which is why the lanes read only
the frame copy. The existing copies have no spare bits, since every field is
exactly as wide as its register field. The compare itself is combinational
and adds no register. The ring register stands apart from the ring node's record of
the other fields. Its write enable matches no clock gate of the base, and
the clock tree is frozen, so it keeps that enable as a multiplexer and its
flip-flops take an ungated ``ring_clk`` leaf; the copies join the gates of
the copies they extend.
