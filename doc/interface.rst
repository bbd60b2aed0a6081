=====================
Raiatea-TNR interface
=====================

The block ``tnr`` takes a camera stream of 10-bit samples and a stream of
matched features for each frame, reads the previous output frame from memory
over an AXI read port, and sends the filtered frame out. Its configuration
lives in a register file on a configuration ring. The core runs on ``clk``
(1.5 GHz) and the ring node on ``ring_clk`` (200 MHz). Both clocks are
asynchronous to each other, and each has its own active-low reset, which is
synchronized inside the block. The function and the arithmetic are given in
the Raiatea-TNR specification.

Ports
=====

Every port is sampled or driven on the rising edge of the clock named in the
table. Streams follow the AXI4-Stream handshake, and a transfer takes place
in a cycle where tvalid and tready are both high.

.. table:: Ports

   ======================  =====  =========  ==========  ===========================================
   name                    width  direction  clock       description
   ======================  =====  =========  ==========  ===========================================
   ``clk``                 1      in                     core clock, 1.5 GHz
   ``rst_n``               1      in         async       core reset, active low
   ``ring_clk``            1      in                     ring clock, 200 MHz
   ``ring_rst_n``          1      in         async       ring reset, active low
   ``s_axis_pix_tdata``    40     in         clk         four input samples
   ``s_axis_pix_tvalid``   1      in         clk         input beat valid
   ``s_axis_pix_tready``   1      out        clk         input beat accepted
   ``s_axis_pix_tlast``    1      in         clk         last beat of a row
   ``s_axis_pix_tuser``    5      in         clk         frame start and frame number
   ``s_axis_feat_tdata``   64     in         clk         one feature
   ``s_axis_feat_tvalid``  1      in         clk         feature valid
   ``s_axis_feat_tready``  1      out        clk         feature accepted
   ``s_axis_feat_tlast``   1      in         clk         last feature of a list
   ``s_axis_feat_tuser``   5      in         clk         list start and frame number
   ``m_axis_pix_tdata``    40     out        clk         four output samples
   ``m_axis_pix_tvalid``   1      out        clk         output beat valid
   ``m_axis_pix_tready``   1      in         clk         output beat accepted
   ``m_axis_pix_tlast``    1      out        clk         last beat of a row
   ``m_axis_pix_tuser``    5      out        clk         the input beat's tuser
   ``m_axi_arvalid``       1      out        clk         read request valid
   ``m_axi_arready``       1      in         clk         read request accepted
   ``m_axi_araddr``        40     out        clk         byte address of the burst
   ``m_axi_arlen``         8      out        clk         beats less one, always 1
   ``m_axi_rvalid``        1      in         clk         read data valid
   ``m_axi_rready``        1      out        clk         read data accepted, high outside reset
   ``m_axi_rdata``         128    in         clk         read data
   ``m_axi_rresp``         2      in         clk         read response
   ``m_axi_rlast``         1      in         clk         last beat of a burst
   ``ring_in_valid``       1      in         ring_clk    flit valid
   ``ring_in_first``       1      in         ring_clk    flit is a header
   ``ring_in_data``        32     in         ring_clk    flit
   ``ring_out_valid``      1      out        ring_clk    flit valid
   ``ring_out_first``      1      out        ring_clk    flit is a header
   ``ring_out_data``       32     out        ring_clk    flit
   ``scan_en``             1      in         static      scan shift enable, low in function
   ``scan_in``             16     in         shift       head of scan chain k at bit k
   ``scan_out``            16     out        shift       tail of scan chain k at bit k
   ======================  =====  =========  ==========  ===========================================

Scan chains 0 to 14 hold the core domain and chain 15 the ring domain. In
shift, ``scan_en`` opens every clock gate.

Sample streams
==============

A beat carries four samples, sample k of the beat in ``tdata[10k+9:10k]``.
Sample s of a row is sample s mod 4 of beat s div 4 of that row, and a row
ends with a beat that has tlast set. A frame is sent as its luma plane
(HEIGHT rows of WIDTH samples), then its Cb plane and then its Cr plane (each
HEIGHT/2 rows of WIDTH/2 samples), so a frame has 2 HEIGHT rows. WIDTH must
be a multiple of 8 from 512 to 7,680 and HEIGHT even from 32 to 4,320. The
steps make every row fill whole beats, and the ranges keep the cell
reciprocals inside their fields (RCP_CW would need 25 bits below 392
samples, RCP_CH 29 bits below 18 rows).

The first beat of a frame has ``tuser[0]`` set and carries the frame's 4-bit
number in ``tuser[4:1]``. The bits of ``tuser`` on other beats carry no
meaning for the block. The block finds the last beat of a frame from its
rows, without a register: the frame's luma rows are the rows, from its
first, that have as many beats as its first row, the first row of another
length begins the Cb plane, and the frame ends with the tlast of the row
that brings its chroma rows to the number of its luma rows. The next beat
with ``tuser[0]`` set starts the next frame, and ``STATUS.FRAME_COUNT``
counts a frame at its first output beat. Beats between a frame's last beat
and the next frame start belong to no frame, and they are accepted and
dropped as after a core reset. The output stream has one beat for every input beat,
in the same order, with the same tlast and tuser. Each output sample is the
blended sample, or the input sample where the frame or the sample is passed
through.

Feature stream
==============

A feature list holds 1 to 512 features, one per transfer. Its first feature
has ``tuser[0]`` set and carries the number of the frame it belongs to in
``tuser[4:1]``, and its last feature has tlast set. ``tuser`` must be 0 on
every feature but a list's first.

.. table:: Feature word

   =====  ========  ==========================================================
   bits   field     description
   =====  ========  ==========================================================
   12:0   x         luma column of the feature in the current frame
   25:13  y         luma row of the feature in the current frame
   41:26  dx        signed displacement to the previous frame, 1/16 sample
   57:42  dy        signed displacement to the previous frame, 1/16 sample
   63:58  weight    confidence, 0 to 63
   =====  ========  ==========================================================

Features after the 512th of a list are accepted and dropped. Their number
is reported in ``STATUS.DROPPED`` (saturating at 255), and
``STATUS.FEATURE_OVERFLOW`` is set. A list that is discarded is not counted:
DROPPED and FEATURE_OVERFLOW keep their values.

Memory read port
================

The previous output frame is read in INCR bursts of two 16-byte beats
(``m_axi_arlen`` = 1) at 32-byte aligned addresses. The port has no ID,
size or burst signals, so the interconnect must take every request as such
a burst and return the data of all bursts in request order. At most 32
bursts are outstanding. ``m_axi_rready`` is high outside reset, so read
data is never held back. A response other than OKAY is
written like data and sets ``STATUS.AXI_ERROR``. The interconnect's read
port must be reset together with ``rst_n``, so that no data of a burst
issued before a core reset reaches the block after it.

The system stores every output frame in the layout below, so that it can be
read as the previous frame of the next one. The previous frame is held in
tile words of 64 bits. Word wx of row y of plane p holds samples 6 wx to
6 wx + 5 of that row, sample k of the word in bits [10k+9:10k], and bits
[63:60] are spare. The word lies at byte::

   {BASE_p, 8'h00} + y * STRIDE_p + 8 wx

with BASE_Y, BASE_CB and BASE_CR for the three planes and STRIDE_Y for luma
and STRIDE_C for both chroma planes. A stride must be a multiple of 32 and at
least 32 ceil(Wp / 24) bytes, where Wp is the width of its plane. Beat k of
a burst carries words 2 k and 2 k + 1 in its low and high halves.

A position outside the previous plane uses the nearest edge samples, since
every tap column and row is clamped to the plane.

Configuration ring
==================

Packets
-------

A packet is two flits, a header (``ring_in_first`` = 1) and the next valid
flit, which is its data flit (``ring_in_first`` = 0). ``ring_in_valid`` may
be low between any two flits. The block is node 0.

.. table:: Header flit

   =======  ======  =============================================================
   bits     field   description
   =======  ======  =============================================================
   31:30    opcode  00 read request, 01 write request, 10 read response,
                    11 write acknowledge
   29       error   set by the node in a response to a refused request
   28       \-      reserved, 0
   27:20    node    node that the request is for
   19:12    \-      reserved, 0
   11:0     addr    register word address
   =======  ======  =============================================================

The node passes every flit to ``ring_out_*`` through exactly one ``ring_clk``
register stage, so each flit leaves one cycle after it arrives. A read
request for node 0 leaves as a read response, and its data flit is replaced
by the register's value. A write request for node 0 leaves as a write
acknowledge, and its data flit is written into the register when it arrives
and passes unchanged. Every other flit passes unchanged, and so do the
reserved bits of a header. The node number is compared on bits [27:20]
only. In a response the node writes the error bit afresh.

A write is decided at its header. It is refused (error = 1, register
unchanged) while the registers are frozen for a snapshot, or for a read-only
or unmapped address. A read of an unmapped address returns error = 1 and
data 0. A header that arrives where a data flit is expected starts a new
packet, and a write whose data flit is lost in this way leaves its register
unchanged, although its acknowledge has already left without error. A data
flit that follows no header passes unchanged.

Registers
---------

All registers are 32 bits wide and are addressed by word. Unused bits read
0 and ignore writes. Every writable register resets to 0 on a ring reset.
The writable registers other than ``CTRL.HOLD`` are frame-static: their
values are copied for each list (see Snapshots), and the block uses only
the copy.

.. table:: Registers

   ==============  =========================  =======  ======  =====  ===============================================
   address         field                      bits     access  reset  description
   ==============  =========================  =======  ======  =====  ===============================================
   0x000           CTRL.ENABLE                0        rw      0      warp the frames of the next lists
   0x000           CTRL.HOLD                  1        rw      0      hold snapshots off, never copied
   0x001           FRAME_SIZE.WIDTH           12:0     rw      0      luma width W in samples
   0x001           FRAME_SIZE.HEIGHT          28:16    rw      0      luma height H in rows
   0x002           CELL_RCP_X.RCP_CW          23:0     rw      0      round(2^32 / CELL_W)
   0x003           CELL_SIZE.CELL_W           15:0     rw      0      ceil(16 W / 24), in 1/16 luma sample
   0x003           CELL_SIZE.CELL_H           31:16    rw      0      H, in 1/16 luma sample
   0x004           BASE_Y                     31:0     rw      0      luma base, byte address bits [39:8]
   0x005           BASE_CB                    31:0     rw      0      Cb base, byte address bits [39:8]
   0x006           BASE_CR                    31:0     rw      0      Cr base, byte address bits [39:8]
   0x007           STRIDE.STRIDE_Y            15:0     rw      0      luma row stride in bytes
   0x007           STRIDE.STRIDE_C            31:16    rw      0      chroma row stride in bytes
   0x008           SOLVER.SWEEPS              4:0      rw      0      Jacobi sweeps, 0 counts as 1 and more than
                                                                      16 as 16
   0x008           SOLVER.RIGIDITY            31:16    rw      0      data term weight R of the solver
   0x009           CELL_RCP_Y.RCP_CH          27:0     rw      0      round(2^32 / CELL_H)
   0x010 + n       BLENDn, entry 4n + m       8m+7:8m  rw      0      weight of the previous sample for the index
                                                                      4n + m = \|cur - prev\| >> 5
   0x020           STATUS.BUSY                0        ro      0      clear from at most 13 ``clk`` cycles after
                                                                      the block becomes idle (specification,
                                                                      Clock gating and idle power), plus the
                                                                      status crossing; free while it is not idle
   0x020           STATUS.AXI_ERROR           1        ro      0      a read response was not OKAY, sticky
   0x020           STATUS.FEATURE_OVERFLOW    2        ro      0      a list had more than 512 features, sticky
   0x020           STATUS.DROPPED             15:8     ro      0      features dropped from the latest list,
                                                                      saturating at 255
   0x020           STATUS.FRAME_COUNT         27:16    ro      0      output frames since the core reset, mod 4096
   0x021           ID                         31:0     ro      \-     0x5452_0002
   ==============  =========================  =======  ======  =====  ===============================================

Software computes the cell fields from the frame size with integer
arithmetic: ``CELL_W = (2 W + 2) div 3``, ``CELL_H = H``,
``RCP_CW = (2^32 + CELL_W div 2) div CELL_W`` and
``RCP_CH = (2^32 + CELL_H div 2) div CELL_H``. At 3840 x 2160 they are
CELL_W = 2,560, RCP_CW = 1,677,722, CELL_H = 2,160 and RCP_CH = 1,988,411.
The reciprocals are taken of the cell sizes, not of the frame size, so that
an identity mesh maps every sample onto itself (specification, Identity
mesh). ID 0x5452_0002 marks these formats. The earlier block (ID
0x5452_0001) had RCP_CW and RCP_CH as 16-bit fields of register 0x002.

AXI_ERROR and FEATURE_OVERFLOW stay set until a core reset. STATUS is
carried from the core to the ring domain as a held word with a toggle
handshake, so a read returns a recent whole word. STATUS shows a change
within 7 ``ring_clk`` cycles and 6 ``clk`` cycles of the transfer that
changes it: the read beat with the error response, the 513th feature of a
list, or a frame's first output beat, at which FRAME_COUNT counts the frame.
In the unit testbench a change of the core's status reached STATUS within
6.6 ``ring_clk`` cycles at the nominal clocks.

Snapshots
=========

When a list starts, the core takes a snapshot of the frame-static registers
into the shadow copy of the list's slot, and the list is processed with
that copy. The snapshot is a four-phase handshake. The core raises a
request, and the ring side freezes the registers at the first packet
boundary after it sees the request with ``CTRL.HOLD`` clear. A write
accepted at its header always completes, and the freeze starts in the cycle
its data flit is written, so the next header is already refused. The write
that clears HOLD ends the wait in the same way. With HOLD clear the freeze
therefore starts one or two ``ring_clk`` cycles after the synchronized
request, even under back-to-back write packets. The ring side then raises
the acknowledge one cycle later. The core copies the registers one ``clk``
cycle after it sees the synchronized acknowledge, and keeps the copy if the
acknowledge is still high four ``clk`` cycles after the copy. It then drops
the request, and the ring side drops the acknowledge and unfreezes when it
sees the request low. A snapshot takes 36 ``clk`` cycles from the list
start at the nominal clocks when HOLD is clear, and the registers stay
frozen for at most 5 ``ring_clk`` cycles at the nominal clocks. Snapshots are taken in the order of
the lists. The core asks for at most one snapshot per slot at a time, that
is, a slot is not requested again before its snapshot has completed.

.. table:: A ring write during the snapshot handshake

   ===============================================  ==============================================
   the write's header arrives                       outcome
   ===============================================  ==============================================
   before the ring side sees the request            accepted, applies to this copy
   while HOLD is set                                accepted, applies to this copy
   just before the freeze, data flit still to come  accepted, the freeze starts as its data flit
                                                    is written, applies to this copy
   while frozen                                     refused with error = 1, register unchanged
   after the ring side has unfrozen                 accepted, applies to the next list's copy
   ===============================================  ==============================================

Software can therefore make a group of writes atomic by setting HOLD, doing
the writes, and clearing HOLD. While HOLD is set, one list enters the block
but no copy is taken, so its processing waits. The feature input takes a
list's first feature only while no snapshot is pending, so the next list
waits at its first feature with ``s_axis_feat_tready`` low until HOLD is
cleared and the earlier copy is taken. With HOLD clear that wait is the
snapshot's 36 cycles. HOLD itself is never copied.

Frames and lists
================

Frames and lists are paired by frame number. A list takes one of two slots
at its first feature, and the snapshot of its copy starts. The frame's first
beat decides how the frame is processed. A list pairs with its frame if its
first feature is accepted no later than the frame's first beat; a list that
starts later may pair or be discarded, and the outcome is free. If a list of the same number has
been accepted by then, the frame waits at its first beat until that list
has been turned into transforms. It is then warped if the list's copy has
ENABLE set and the block has history, and otherwise it is passed through
and the slot is freed. The block has history when the previous frame since
the core reset was paired with a list whose copy had ENABLE set. Slots whose
numbers lie behind a new frame are freed.

.. table:: Frames and lists that do not pair

   ===============================================  ==============================================
   case                                             outcome
   ===============================================  ==============================================
   frame whose list never arrives                   passed through
   frame whose first beat comes before its list     passed through, and the list is discarded
                                                    when it arrives
   list whose frame has passed, that is             consumed and discarded
   (last frame number - n) mod 16 from 0 to 7
   frame whose list copy has ENABLE clear           passed through, its slot is freed
   first frame after a core reset                   passed through, since there is no history
   first frame after ENABLE rises                   passed through, since there is no history
   both slots in use at a list start, or the        ``s_axis_feat_tready`` low until a slot is free
   previous list's snapshot pending                 and that snapshot is taken (with HOLD set,
                                                    until HOLD is cleared)
   list whose number a slot holds, that is, an      consumed at one feature per cycle and
   earlier list of that number took a slot that no  discarded, and the frame pairs with the
   frame start has paired or freed yet              earlier list. Its first feature waits as at
                                                    any list start. No copy is taken, and
                                                    ``STATUS.DROPPED`` does not count its features.
   ===============================================  ==============================================

Within a warped frame, samples of a flagged cell and of a part whose
footprint spans more than three input rows are passed through.

Back-pressure
-------------

``s_axis_pix_tready`` is low while the input FIFO is full, which happens
while a frame waits at its first beat for its list or while the output is
stalled. A low ``m_axis_pix_tready`` stalls the output, and through the
lanes the input, and no beat is lost.
``s_axis_feat_tready`` is low while no slot is free, and at a list start
while the previous list's snapshot is pending. ``m_axi_arready`` low
delays the bursts. There is no back-pressure on the read data or on the
ring.

Shared resources
================

Inside the block, requests meet on the tile cache banks and on the
transform buffer. The outcomes below are fixed, except where the order is
said to be free.

.. table:: Requests that meet

   ===============================================  ==============================================
   requests                                         outcome
   ===============================================  ==============================================
   two taps for one bank, different addresses       fixed priority, lane 0 first and within a lane
                                                    channel 0 first, the loser is held and asks
                                                    again in the next cycle
   taps for one bank and one address                granted together, each gets the same word
   tap and fill write on one bank, fill buffer      the fill write is granted
   full (forced)
   tap and fill write on one bank, buffer not full  the tap is granted, the fill write waits
   transform buffer reads from lanes and walker     order free, reads of the same slot and cell
                                                    may be answered together
   snapshot requests of two lists                   served in list order
   ===============================================  ==============================================

Resets
======

While a domain is in reset its ports accept nothing. ``s_axis_pix_tready``,
``s_axis_feat_tready``, ``m_axis_pix_tvalid``, ``m_axi_arvalid``,
``m_axi_rready`` and ``ring_out_valid`` are low, and the ring input is
ignored. Both clocks must run during either reset. Either clock may run below its
nominal frequency, with the ``ring_clk`` period from 1.5 to 20 ``clk``
periods.

A core reset alone returns every core register to reset. Slots, lists,
transforms, shadow copies (to all zeros, so ENABLE is clear), history and
cache tags are lost, and no frame has started, so no list lies behind one
until the next frame start. A snapshot in progress is abandoned. The ring side
sees the request fall and unfreezes. The ring registers are untouched. After
the reset, samples are dropped up to the next frame start and features up
to the next list start. A first beat with ``tuser[0]`` set starts a frame,
and any other beat is accepted and dropped. A first feature with
``tuser[0]`` set starts a list. The ports accept transfers within 8 ``clk``
cycles after ``rst_n`` rises, and the snapshot unit takes a list start from
the third ``clk`` edge after it. STATUS keeps the word from before the reset
while the core is in reset, and shows the core's status again from the fourth
``ring_clk`` edge after ``rst_n`` rises at the nominal clocks, so a read whose
data flit arrives at the fifth edge or later sees it. The root clock
gates pass every edge from the second cycle of the synchronized reset until
two cycles after it ends.

A ring reset alone returns the ring registers to their defaults, so ENABLE
is clear. A packet in flight is lost and must be repeated by the ring
master. The shadow copies in use are untouched, so the frame in progress
completes. A snapshot whose copy has not yet been kept is taken again after
the reset, so lists whose copy is taken after a ring reset see the reset
values, and their frames are passed through until the registers are
programmed again. The node forwards the flit presented at the third
``ring_clk`` edge after ``ring_rst_n`` rises, which is within the 4 cycles
required. The first flit after the reset is taken as a header only if
``ring_in_first`` is set. The ring reset clears STATUS, and STATUS holds the
core's current word again from the third ``ring_clk`` edge after
``ring_rst_n`` rises, before the data flit of the first read can arrive.

.. table:: Minimum reset lengths

   ==============  =============================  ===============================================
   reset low       minimum                        reason
   ==============  =============================  ===============================================
   ``rst_n``       32 ``clk`` cycles              the synchronized reset lasts as long, and after
                                                  the clock gates open at its second cycle every
                                                  register sees at least 30 reset edges, where the
                                                  synchronous resets need one
   ``rst_n``       6 ``ring_clk`` cycles          the ring side must see the snapshot and status
                                                  requests fall and drop its acknowledges before
                                                  the core leaves reset, which takes at most
                                                  4 ``ring_clk`` and 3 ``clk`` cycles
   ``ring_rst_n``  8 ``ring_clk`` cycles          the snapshot acknowledge stays low through the
                                                  synchronized reset, at least 7 ``ring_clk``
                                                  cycles, far longer than the 4 ``clk`` cycles
                                                  between a copy and the check of the acknowledge
   ==============  =============================  ===============================================

A copy is never torn. The registers cannot change while the acknowledge is
high, and a ring reset that lands between the acknowledge and the copy
lowers the acknowledge before the core looks at it again, so that copy is
discarded and taken anew. At the nominal clocks the copy falls within the
``ring_clk`` cycle in which the acknowledge rose, and the check covers
other clock ratios.

Clock crossings
===============

Every signal that crosses between ``clk`` and ``ring_clk`` is either a
single register output into a two-stage synchronizer, or a held word that
is sampled under an enable derived from such a synchronizer.

.. table:: Crossings

   ====================  ============  ===============================================
   signal                to            scheme
   ====================  ============  ===============================================
   ``rst_n``             clk           synchronizer
   ``ring_rst_n``        ring_clk      synchronizer
   snapshot request      ring_clk      synchronizer, four-phase
   snapshot acknowledge  clk           synchronizer, four-phase
   status request        ring_clk      synchronizer, toggle
   status acknowledge    clk           synchronizer, toggle
   frame-static fields   clk           held word, enabled by the snapshot acknowledge
   status word           ring_clk      held word, enabled by the status request
   ====================  ============  ===============================================

Both held words are stable for at least one ``ring_clk`` period before they
are sampled, so a maximum delay of one ``ring_clk`` period (5 ns) on their
paths is enough.

Revision 1: ECO 1 and ECO 2
===========================

Revision 1 adds one frame-static register and changes how taps that meet on
a bank are ordered. Everything else in this document holds for it.

.. table:: Register added by ECO 2

   ==============  =========================  =======  ======  =====  ===============================================
   address         field                      bits     access  reset  description
   ==============  =========================  =======  ======  =====  ===============================================
   0x018           BLEND_LIMIT.LIMIT          9:0      rw      1023   a warped sample whose \|cur - prev\| exceeds
                                                                      LIMIT gets blend weight 0
   ==============  =========================  =======  ======  =====  ===============================================

BLEND_LIMIT is the one writable register that does not reset to 0 on a ring
reset, because 1023 keeps the blend of the base design. Bits 31:10 read 0
and ignore writes. Like every frame-static register it is copied at each
list start under the snapshot rules, so a write applies to the next list
whose copy is taken after it, and a frame whose list was copied before the
write is blended with the old limit even if it starts after the write. A
core reset clears the shadow copies to all zeros, which leaves ENABLE clear,
so no frame is blended with the cleared limit.

.. table:: Requests that meet, revised by ECO 1

   ===============================================  ==============================================
   requests                                         outcome
   ===============================================  ==============================================
   two taps for one bank, different addresses       rotating priority, the order begins at a
                                                    start that moves on by one every cycle, over
                                                    the lanes with channel 0 first within a lane,
                                                    or at one lane over its four tap channels.
                                                    The loser is held and asks again in the next
                                                    cycle
   ===============================================  ==============================================

The other rows of the table of requests that meet are unchanged.
