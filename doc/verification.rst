========================
Raiatea-TNR verification
========================

The block is verified by the self-checking testbench that sign-off runs, by
the unit benches and by the model checking of the tile cache. Two further
simulations cover what none of these reach: the scan chains of the laid-out
netlist, and the values of the control outputs after reset in four-state
logic. Both run in the four-state simulator and are make targets.

Scan shift
==========

Every flip-flop of the layout is an ASAP7 scan flip-flop (SDFH) on one of 16
chains. Chains 0 to 14 hold the core domain (``clk``) and chain 15 the ring
domain (``ring_clk``). SDFH has only an inverted output, so every flip-flop
inverts the bit it passes on, and a chain of odd length delivers the
complement of its input.

``make check-scan`` simulates the netlist of the layout. It takes the final
netlist once the flow has written it, and otherwise writes one from the
final DEF or, before routing, from the placed DEF. The cells are the ASAP7
platform's behavioural models, reused under the LVT and SLVT names, with
zero delay except 10 ps at each flip-flop output, so that a flip-flop behind
a deeper clock tree does not take its neighbour's new value. The SRAMs and
the clock gate are the test models of the testbench. The chain lengths are
read from the stitch step's log, and the check stops if their sum differs
from the number of scan flip-flops in the netlist.

The testbench holds ``scan_en`` at 1, both resets low and every other input
at 0, and runs ``clk`` and ``ring_clk`` together at the 10 ns shift period.
Each ``scan_in`` bit is driven with its own random sequence for as many
cycles as the longest chain has flip-flops, plus 256. Every register
starts unknown.

A chain of n flip-flops passes when:

* ``scan_out`` is unknown for the first n - 1 shifts and known from shift n
  on, and
* after every shift s from n on it equals input bit s - n, complemented when
  n is odd.

Every failing chain is listed, and the run then fails.

The fault case, ``make check-scan-fault``, ties ``scan_in[7]`` low in a copy
of the netlist. It passes only if the run fails and names chain 7 alone.

.. table:: Last result of ``make check-scan``

   ===========  ============  ========  ===========  ========================
   chains       flip-flops    output    bits         result
                                        compared
   ===========  ============  ========  ===========  ========================
   0, 5, 10     2,241         inverted  258          pass
   other 0      2,242         as fed    257          pass (12 chains)
   to 14
   15           597           inverted  1,902        pass
   ===========  ============  ========  ===========  ========================

The run used the final netlist of the base of commit 6fb4be6, after its
clock tree and routing (34,224 scan flip-flops). The simulation took 29 s on
two threads. The fault case failed with::

   chain  7: 2242 flip-flops, non-inverting, first known bit after 2242 shifts, 124 of 257 bits matched, first mismatch after 2242 shifts  FAIL
   scan: 15 passed, 1 failed
   chains that do not shift: 7

Outputs after reset
===================

``make check-xprop`` simulates the RTL from unknown registers. ``rst_n`` is
held low for 32 ``clk`` and 6 ``ring_clk`` cycles and ``ring_rst_n`` for 8
``ring_clk`` cycles, the minimum lengths in Raiatea-TNR interface (Resets),
with ``clk`` at 667 ps and ``ring_clk`` at 5 ns running throughout. Every
input is 0. The outputs are then checked on each falling edge of their
clock, from the first rising edge after their domain's reset is released.

After 2,000 idle ``clk`` cycles a short legal stimulus follows: a write of
FRAME_SIZE (16 x 4), reads of ID and STATUS, a frame without a list, a
one-feature list and its frame, 3,000 idle cycles and a last read of STATUS.
``m_axis_pix_tready`` and ``m_axi_arready`` are held high from then on. The
run must return all 48 output beats and 8 ring flits, or it fails as
incomplete.

.. table:: Output classes

   ====================================  ================================================
   must be 0 or 1                        outputs
   ====================================  ================================================
   in every cycle                        ``s_axis_pix_tready``, ``s_axis_feat_tready``,
                                         ``m_axis_pix_tvalid``, ``m_axis_pix_tlast``,
                                         ``m_axis_pix_tuser``, ``m_axi_arvalid``,
                                         ``m_axi_rready``, ``ring_out_valid``,
                                         ``ring_out_first``, ``scan_out``
   while ``m_axis_pix_tvalid`` is high   ``m_axis_pix_tdata``
   while ``m_axi_arvalid`` is high       ``m_axi_araddr``, ``m_axi_arlen``
   while ``ring_out_valid`` is high      ``ring_out_data``
   ====================================  ================================================

An X or Z on any output outside these rules fails the run, and every such
output is listed with the number of cycles and the first time it was seen.

The fault case, ``make check-xprop-fault``, removes the reset of
``m_axi_arvalid`` in a copy of the walker's fetch unit. It passes only if
the run fails and lists ``m_axi_arvalid``. In the last run the output was
unknown for the 2,021 idle cycles::

   m_axi_arvalid unknown in 2021 cycles, first at 30015 ps  FAIL
   unknown outputs after reset: m_axi_arvalid

Last result
-----------

On the RTL of commit 6fb4be6 all 14 outputs pass over 8,979 ``clk`` and
1,195 ``ring_clk`` cycles (2,021 and 267 of them idle after reset), with 48
output beats of 48 and 8 ring flits of 8, in about a second. The head
register of the sample output buffer has no reset, and ``m_axis_pix_tlast``
and ``m_axis_pix_tuser`` are held low while ``m_axis_pix_tvalid`` is low. The
fault case lists ``m_axi_arvalid`` alone, unknown in 2,021 cycles from
30,015 ps.

Random inputs (probe)
=====================

``make probe-random-inputs`` drives random values on every input of
``tnr`` from reset, with scan_en held at 0, for 20,000 cycles of ``clk``
at eight seeds (tests/random_inputs/random_inputs_tb.sv), and prints how
often the output of the lane's map stage loaded and how many stream beats
were accepted. It judges nothing: it shows why sign-off's rtl check, whose
random runs must move what the registers under ``[[retimed]]`` feed, can't
judge them on this design (runs/signoff_whole_r2.rst). On commit 131ff35
the map stage never loaded at any seed. Since commit b5a0e02 no register is
listed under ``[[retimed]]`` and the rtl check passes, but 534 of its compare
points still rest on those random runs (runs/rtl_packed_arrays.rst), and
267 in the whole run of commit ca22772 on the same netlist
(runs/signoff_whole_r4.rst), so the probe shows that the lane's and the
maps' points among them are not reached by them.

Identity mesh
=============

An identity mesh must map every sample onto itself (specification, Identity
mesh). Three checks cover this: a sweep of the reference model over every
allowed frame size, the position map of the RTL at the corners of the
largest frames, and a static scene in the sign-off bench.

``make check-identity-sweep`` (tests/unit/identity, also part of ``make
unit``) builds the transforms of a zero solution with the model's own
functions and maps every luma and chroma column of each of the 897 allowed
widths (512 to 7,680 in steps of 8) and every row of each of the 2,145
allowed heights (32 to 4,320 in steps of 2). A chroma sample is evaluated at
twice its index. Every cell of a zero solution is a rectangle (B = D = 0),
so X depends on the column alone and Y on the row alone, and the sweep
checks that before it takes one row per width and one column per height. A
position fails when it is not the sample itself (X not 32 x) and is counted
again when it is more than 1/8 sample off. The sweep also fails a plane
whose columns or rows do not pass through all 24 or 16 cells.

``make check-identity-sweep-old`` runs the same source, unchanged, on the
model and package of commit 77cffad, read from the repository history into
the build folder. It passes only when that sweep fails with the errors that
the specification gives for the earlier formats.

.. table:: Identity sweep, commit 0d1b273

   ===================================  ====================  ======================
   item                                 reference model       model of 77cffad
   ===================================  ====================  ======================
   positions (luma and chroma)          12,512,448            12,512,448
   first samples of a cell              105,612               105,612
   last samples of a plane              6,084                 6,084
   positions not on their sample        0                     12,081,800
   positions more than 4/32 off         0                     9,941,615
   worst error at 7,680 wide            0                     239/32 (x = 7,648)
   worst error at 4,320 high            0                     155/32 (y = 4,290)
   worst error of all sizes             0                     586/32 (7,544 wide,
                                                              x = 7,536)
   result                               pass                  fail, as required
   ===================================  ====================  ======================

Each sweep takes 5 s, and both builds and runs 19 s. A copy of the model
that truncates chroma positions instead of rounding them failed the sweep
with 3,911,042 chroma samples 1/32 off.

The lane unit bench (tests/unit/lane) compares ``tnr_warp_map`` with the
model bit for bit at the corners of 7680 x 4320 and 3840 x 2160: the four
corners of the luma and of the chroma plane crossed with the samples on
both sides of the cell boundaries next to them, under a zero solution and
under a mesh translated by about 5.3 and -3.5 samples and rotated by
0.005 rad.
All 288 positions match, and the 144 of the zero solution are 32 x and
32 y. Its fault case adds 1/32 sample to C and must be reported.

The ``dense`` run of the sign-off bench follows its own cases with a static
scene, because sign-off takes twelve runs at most. A history frame of 1024 x 32 is followed
by the same picture under 384 features of zero displacement, and a 1000 x 32
frame (not a multiple of 24) with no features is warped over the same
picture placed in memory. For every luma and chroma sample of both frames
the bench requires the model position to be the sample itself with
fx = fy = 0, the previous sample to equal the current one, no sample to be
passed, and the output to equal both the model and the input. Both frames
pass (97,152 samples). ``+test=static`` runs them alone, and with
``+static_dx=1``, a mesh moved by 1/16 sample, the check failed with every
sample off its place and 34,212 of 49,152 outputs changed by the blend.

Frame boundaries, pairing and DROPPED
=====================================

Four groups of cases check the rules of Raiatea-TNR interface for frame
starts and frame ends (Sample streams), for the pairing of frames and lists
(Frames and lists) and for ``STATUS.DROPPED`` (Registers). Sign-off takes
twelve runs at most, so each group is added at the end of the existing run
whose subject is nearest to it. Each group starts with a ring reset and a
core reset, and with the frame numbers and regions of the bench as at the
start of a run (``restart`` in ``tb/tnr_tb.sv``), so that it sees the block
as a run of its own would.

.. table:: Runs that hold the cases

   ===========  ============  ==============================================================
   cases        run           subject of the run that they share
   ===========  ============  ==============================================================
   ``tuser``    ``resets``    what the sample input takes as a frame: the run drops the rest
                              of a frame that a core reset cut, and beats outside a frame are
                              dropped on the same rule
   ``order``    ``handover``  which list the walker serves: the run's aborts move the walker
                              off a list that a later frame frees, and lists out of frame
                              order fail when it serves the other slot than the frame's
   ``dropped``  ``dense``     lists longer than the mesh takes: the run's lists of 513 and
                              800 features set ``FEATURE_OVERFLOW`` and ``DROPPED``; the
                              cases follow its static scene
   ``chroma``   ``resets``    the same as ``tuser``, whose cases it follows
   ===========  ============  ==============================================================

Like every case, they compare each output beat, its tlast and its tuser
with the reference model, and they read STATUS over the ring.

.. table:: Cases for frame boundaries, pairing and DROPPED

   ===========  ==========================================  ==============================================
   cases        rule                                        stimulus and check
   ===========  ==========================================  ==============================================
   ``tuser``    a frame starts at the first beat with       frames 3 and 4 of 512 x 32 with no register
                ``tuser[0]`` set after the last beat of     written and no list, where beat 100 of frame 4
                the previous frame, and the tuser bits of   carries tuser 0b10011, must give
                every other beat pass unchanged             ``FRAME_COUNT`` 2. After a core reset, three
                                                            frames with random tuser bits on every beat but
                                                            the first, each after its own list of 128
                                                            features shifted by 0.75 and -0.5 samples, are
                                                            passed, warped and warped, and ``FRAME_COUNT``
                                                            reads 3
   ``order``    frames and lists pair by number in any      with read data after 8 cycles, list 3 comes
                order, and a held list is freed only when   15,000 cycles before list 2 and both before
                a frame 0 to 7 ahead of its number starts   frames 2 and 3, and each frame must be warped
                                                            with its own list. After a core reset, list
                                                            a + 2 has no frame and keeps its slot while
                                                            frames a + 10 (no list, passed), a + 11
                                                            (passed, no history) and a + 12 (warped, a
                                                            rotation of 2 degrees) go by
   ``dropped``  ``DROPPED`` counts the features dropped     lists of 1, 512, 513, 767, 800, 600, 100,
                from the latest list that took a slot, and  1,000, 700 and 2 features, each paired with a
                a discarded list leaves ``DROPPED`` and     frame and with ENABLE clear. STATUS is read
                ``FEATURE_OVERFLOW`` as they are            12 ``ring_clk`` cycles after the last feature
                                                            of each list, and after a repeat of the number
                                                            of the list of 700 and a list behind its frame
   ``chroma``   every row after the first row of another    a 512 x 32 frame with no list whose luma rows
                length is a chroma row, so a later chroma   have 128 beats and whose 32 chroma rows have
                row as long as a luma row neither adds a    64 beats, but for the third (Cb row 2) of 128
                luma row nor delays the frame's end         beats, then a plain 512 x 32 frame. Both
                                                            frames must leave beat for beat as sent, and
                                                            ``FRAME_COUNT`` reads 2
   ===========  ==========================================  ==============================================

The reference model finds frame boundaries as the interface gives them.
``track_beat`` in ``tb/tnr_model_pkg.sv`` counts the rows of a frame by
tlast from its first beat. The rows as long as the first are luma rows, a
row of another length starts the chroma planes, and the frame ends with the
row that brings the chroma rows to the number of luma rows. Once a chroma
row has come, every later row is a chroma row whatever its length, as the
register ``chroma`` of ``tnr_pix_in`` keeps it. The scoreboard and the idle
watch of ``tb/tnr_tb_assertions.sv`` take frame starts from it, and the
scoreboard compares each beat's tuser with the one that was sent. A frame
record whose ``row_beats`` is not empty is sent and checked with those rows
instead of the rows of its geometry, and its output is not written into the
previous-frame memory. ``count_feature`` gives the expected ``DROPPED`` and
``FEATURE_OVERFLOW`` from the features of each list that takes a slot.

.. table:: STATUS after each list of the ``dropped`` cases

   ====================================================  =========  ====================
   list                                                  DROPPED    FEATURE_OVERFLOW
   ====================================================  =========  ====================
   1 feature, then 512                                   0          0
   513 features                                          1          1
   767 features, then 800                                255        1
   600 features                                          88         1
   100 features                                          0          1
   1,000 features                                        255        1
   700 features                                          188        1
   600 features under the number of the list of 700      188        1
   513 features of that number after its frame started   188        1
   2 features                                            0          1
   ====================================================  =========  ====================

Last result
-----------

On the RTL of commit 6fb4be6 the twelve runs pass with the cases in them,
and so do the ECO 1 and revision copies (``make eco1-bench``, ``make
rev-bench``). The cases add 0.439 ms of simulated time to the 2.128 ms of
the twelve runs: ``resets`` goes from 0.179 to 0.269 ms, ``handover`` from
0.433 to 0.613 ms and ``dense`` from 0.207 to 0.376 ms. The ``chroma``
case takes ``resets`` from 0.269 to 0.302 ms, and it passes in the ECO 1
and revision copies as well.

With the RTL of commit 2caa29a in a copy of the checkout, each of the three
runs passes its own cases and fails at the first check of the group that it
ends with::

   resets:   %Error: tnr_tb_pkg.sv:40: Assertion failed in tnr_tb_pkg.fail: ring: STATUS busy 0 axi_error 0 overflow 0 dropped 0 frames 3, expected -1 0 0 0 2
   handover: %Error: tnr_tb_pkg.sv:40: Assertion failed in tnr_tb_pkg.fail: output: frame 2 (list 2 late, warped) cycle 738476 beat 0: sample Y (0, 0) is 34, expected 23 (current 29; cell 0 at (12, -14)/32, taps x 0 1 y 0 0 f 12 18, previous 18 26 18 26)
   dense:    %Error: tnr_tb_pkg.sv:40: Assertion failed in tnr_tb_pkg.fail: ring: STATUS busy 1 axi_error 0 overflow 1 dropped 255 frames 4, expected -1 0 1 88 -1

Coverage and mutants
====================

The sign-off bench covers 97.95% of the RTL's lines (2,769 of 2,827) and
94.51% of its branches (1,102 of 1,166) at one lane (bar 90%), with no
exclusion. Two branches of ``tnr_cfg_snap`` cannot be reached, because the
feature input lets only one snapshot request be pending at a time.

The mutant draw over all modules catches 29 of 30 (bar 85%) and the draw in
control logic 19 of 20 (bar 70%). These figures and the coverage above are
from ``signoff run signoff/tnr.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit f0594ab, which passed
all five checks in 26 minutes, with the twelve runs taking 22.1 s together.
The draw is that of the RTL of commit e1afe19. The same command on commit
981ea7e, before the ``extreme`` run gained its 448-row frame, caught 28 of
30 and 19 of 20 (lines and branches as above, runs 19.3 s). On commit
b994afd, with the RTL of commit 5a3986e, it caught 27 of 30 and 19 of 20,
with the four survivors of the whole sign-off of commit ca22772.

Sign-off simulates each mutant in a netlist that Yosys has flattened, in
which the bench sees only the block's ports and its cell instances, and its
design check counts every ``bind`` or hierarchical reference into the
design as reaching inside it. White-box assertions therefore stand in
``tb/tnr_tb_assertions.sv``, which ``tb/bench.f`` lists and ``design.json``
does not. They run in ``make bench`` (``tests/bench/run.sh``), which
``make ci`` runs, and not in sign-off's bench, coverage or mutant runs.

.. table:: Assertions of tb/tnr_tb_assertions.sv

   ====================  ============================================  ==========================
   assertion             rule                                          specification section
   ====================  ============================================  ==========================
   gate closing          each root gate passes no clock edge once the  Clock gating and idle
                         block has been idle for 13 (sample path),     power
                         7 (cache controller) or 4 (mesh units)
                         cycles, with idle judged from the ports
   pass bits             ``walk_pass`` changes only at index p mod     Tile cache, Walker
                         256 of a confirmed part p, and takes its
                         pass bit
   walk end              the walker enters FINISH only on the          Warp lanes, Groups and
                         confirmation of the frame's last part,        parts
                         2 (G - 1) mod 4096 for G groups
   list slots            no two slots that are neither free nor        Frames, lists and slots,
                         dropped by a later frame hold one list        Lists and frames
                         number
   ====================  ============================================  ==========================

Each survivor was applied by hand to a copy of the RTL in the build folder,
and the twelve runs of ``tests/bench/run.sh`` were repeated with the RTL
files of ``tb/bench.f`` taken from the copy, once as they stand and once
without ``tb/tnr_tb_assertions.sv``, which leaves sign-off's port-level
bench. With the unchanged RTL all twelve pass both ways. The copies differ
from the RTL in one line each, or two for the row step:

* pass bit 111: ``walk_pass[111] <= confirm_pass`` added at every
  confirmation (``tnr_cache_ctrl``),
* duplicate: slot 0's term of ``duplicate`` tied to 0 (``tnr_feat_in``),
  which is the drawn mutant's place in the flattened netlist,
* cache gate: the enable of ``u_gate_cache`` tied to 1 (``tnr_clock_ctrl``),
* plane end: ``plane_end = 1'b1 && last_row`` (``tnr_walk_parts``),
* row step: bit 15 of ``row_step`` set at both its loads (``tnr_walk_parts``).

.. table:: Survivors of the earlier draws and of the draw of commit 981ea7e

   ===================================  =========================================  ==========================================
   mutant                               sign-off, commit f0594ab                   make bench, on the mutated copy
   ===================================  =========================================  ==========================================
   write of pass bit 111 stuck on       survives: at one lane every part number    caught by the pass bits in 4 of 12 runs
                                        is even, so odd pass bits are never read   (resets, extreme, altbase, dense)
   duplicate list check after a kill    caught by ``test=resets``: the second      caught in ``resets`` by the list slots,
                                        list 9 of the pairing cases takes slot 1   and without the assertions by the
                                        and frame 9 is warped with its features    scoreboard at frame 9's first sample
   cache clock gate enable held on      caught by ``test=conflicts``: the          caught by the gate closing in 12 of 12
                                        walker's first read comes 38 cycles after  runs, and without the assertions by the
                                        the history frame's last output beat       read check in 11 of 12
   plane end on the last row (control)  survives: the walker enters FINISH early,  caught by the walk end in 12 of 12 runs
                                        but FINISH acts as WALK until the real
                                        last part
   row step bit 15 stuck on (new at     caught by ``test=extreme``: the walker's   caught in ``extreme`` by the scoreboard
   981ea7e)                             row position gains 2^15 a row against      at row 256 of the 512 x 448 frame
                                        2^28 a cell, and over 448 rows a warped
                                        sample comes out wrong
   ===================================  =========================================  ==========================================

The first failing line of the workload run, or of the first failing run::

   gate:       %Error: tnr_tb_assertions.sv:148: Assertion failed in tnr_tb.dut.u_clock_ctrl.u_gate_cache.u_icg.u_gate_check: cache controller clock gate passed an edge after 7 idle cycles, it must be closed after 7
   gate, port: %Error: tnr_tb_pkg.sv:38: Assertion failed in tnr_tb_pkg.fail: m_axi: read request at cycle 53275, 38 cycles after the last output beat of frame 1, which gave history; the walker may start 39 cycles after it
   duplicate:  %Error: tnr_tb_assertions.sv:246: Assertion failed in tnr_tb.dut.u_feat_in.u_slot_check: both list slots hold list 9
   dup., port: %Error: tnr_tb_pkg.sv:38: Assertion failed in tnr_tb_pkg.fail: output: frame 9 (recovered, warped) cycle 250382 beat 0: sample Y (0, 0) is 44, expected 30 (current 23; cell 0 at (8, -136)/32, taps x 0 1 y 0 0 f 8 24, previous 25 51 25 51)
   pass:       %Error: tnr_tb_assertions.sv:200: Assertion failed in tnr_tb.dut.u_cache_ctrl.u_walk_check.unnamedblk1: walk_pass[111] changed to 0 with no part of that index confirmed
   plane:      %Error: tnr_tb_assertions.sv:221: Assertion failed in tnr_tb.dut.u_cache_ctrl.u_walk_check: walker finished at part 3072, the last part of a 1024 x 32 frame is 4094
   row step:   %Error: tnr_tb_pkg.sv:38: Assertion failed in tnr_tb_pkg.fail: output: frame 5 (tall, warped) cycle 315457 beat 32774: sample Y (24, 256) is 842, expected 841 (current 867; cell 217 at (750, 8063)/32, taps x 23 24 y 251 252 f 14 31, previous 847 816 811 855)

The duplicate mutant removes the check of slot 0 against a new list's
number, so a list that repeats the number of a list held in slot 0 takes
slot 1, and the frame pairs with slot 1. Raiatea-TNR interface (Frames and
lists) now gives the outcome of such a list: it is consumed and discarded,
and the frame pairs with the earlier list. The reference model's
pairing used to hand the frame the repeat's features instead. The pairing
cases of the ``resets`` run now send list 9 with rotated features, wait for
its copy, send list 9 again with shifted features, check that it is
consumed with no stall, and expect frame 9 warped with the rotated ones.

To see what the other survivors change at the ports, a scratch module in
the build folder, bound to the bench top, wrote every change of the block's
outputs with its cycle (both streams' tready, the output beat with its data
in every cycle, the read address channel and ``rready``, the ring output and
``scan_out``) together with the handshakes of the first and last beats. The
twelve runs of commit f0594ab on the unchanged RTL give 2,517,026 changes in
``clk`` and 2,724 in ``ring_clk``. The pass bit and plane end copies give
the same files in all twelve runs, so neither mutant is visible at the
ports of any run.
With the cache gate held on, every run differs. The cache controller sees
the walker's offer one cycle earlier than it would through the closed gate,
so the first read request and all later events of a walk come one cycle
earlier, the output beats included. In the twelve runs of the unchanged
RTL, 28 frames that were passed through with history are followed by a read
request. It came 39 cycles after the frame's last output beat in 22 cases,
in eleven runs, and 83 to 9,050 cycles after it in the other six. The
mutant makes it 38. Raiatea-TNR specification (Frames, lists and slots) now gives
39 cycles as the least, and
``tnr_tb_axi_memory`` fails a new read request that comes earlier. The
``latency`` run has no walk at the least distance, so it passes on the
mutant.

The row step copy changes the read addresses and the output timing in 10
of 12 runs of commit 981ea7e but no output value. In the workload it reads
4,178 bursts instead of 4,174, and the frame leaves in 53,914 cycles
instead of 53,698 (0.9117 samples per lane and cycle). Its error grows with
the rows: the tall run (512 x 4320) fails at row 29, a 512 x 448 frame at
row 256 and a 512 x 512 frame at row 178, while 512 x 64, 128 and 256
pass. The ``extreme`` run therefore ends with the tall run's case at 448
rows after a core reset, which adds about 3.3 s.

The control draw of sign-off's mutant check on the RTL of commit 6fb4be6
left two survivors, 98 and 103. Each was applied by hand to a copy of the
checkout in the build folder, as above.

.. table:: Survivors of the control draw on the RTL of commit 6fb4be6

   ========  ========================================  ==========================================  ==========================================
   survivor  mutant                                    effect at the ports                         caught by
   ========  ========================================  ==========================================  ==========================================
   98        ``chroma <= 1'b0`` at the tlast of a row  a later chroma row as long as a luma row    ``test=resets``, case ``chroma``, with or
             that is not a luma row, so ``chroma``     counts as a luma row, the frame runs on     without the assertions, where
             never sets (``tnr_pix_in``)               into the next one, and that frame is not    ``FRAME_COUNT`` reads 1. The other eleven
                                                       counted                                     runs pass
   103       ``plane_end = 1'b1 && last_row``          none in any stimulus that the interface     the walk end in ``make bench``, 12 of 12
             (``tnr_walk_parts``), the plane end       allows                                      runs. No port-level check can catch it
             mutant of the earlier draws
   ========  ========================================  ==========================================  ==========================================

The failing line of mutant 98::

   chroma:     %Error: tnr_tb_pkg.sv:40: Assertion failed in tnr_tb_pkg.fail: ring: STATUS busy 0 axi_error 0 overflow 0 dropped 0 frames 1, expected -1 0 0 0 2

Mutant 103 leaves the walker's parts as they are. ``tnr_walk_parts`` reads
``plane_end`` for its row, plane, position and step registers only where
``row_end`` is set, and there the mutant gives the same value, so the walker
steps the same parts in the same order for every frame size, motion and
lane count. The only register that changes is ``group_last``, which the
mutant sets for every group of the last Cr row instead of its last group
alone. That mark travels with the part through the part FIFO, the map, the
box stage and the tag lookup, where it becomes ``confirm_last`` and nothing
else, so no fetch, pass bit or ready part changes.

``confirm_last`` moves the cache controller from WALK to FINISH at the
confirmation of the first part of the last Cr row (part 3584 of a 512 x 32
frame at one lane, instead of 4094). FINISH drives every output as WALK
does, and differs from it only in its exit to CLEAR, which needs
``lanes_done``. A lane of a warped frame issues each sample, passed and
flagged ones included, only once ``part_ready`` has reached the sample's
part. ``part_ready`` takes only confirmed part numbers, and the frame's last
sample lies in its last part. So ``lanes_done`` cannot rise before the real
last part is confirmed, by which time the unchanged controller is in
FINISH as well, and both leave it in the same cycle.

A copy of the bench without the assertions, with a scratch module that wrote
every change of the block's outputs with its cycle, gave the same 3,152,803
changes in ``clk`` and 2,994 in ``ring_clk`` for the unchanged and the
mutated RTL over the twelve runs. The controller's 49 entries into FINISH
came 258 to 4,418 cycles early (the most in the 7680 x 32 frame), and every
other change of its state, each exit to CLEAR included, came in the same
cycle, with the part generator idle. A lane ends a frame without its last
sample only when a warped frame is shorter than the size of its copy, which
the interface does not allow. Even then the outputs stayed the same. With
the last Cr row of a warped 512 x 32 frame cut to 1, 2, 4, 8, 16, 24 or 30
beats in the scratch copy, the walker ran through its remaining parts
without a gap once the lanes were done, and the lookup's busy signal held
the exit back until the last of them.

The cache controller's bound of 7 cycles is set by an aborted walk whose
last read beat comes after its frame has left, which no run of the bench
does. A copy of the workload run with a read latency of 20,000 cycles and a
frame that aborts the walk passed the gate check, and the cache gate passed
its last edge after 6 idle cycles. The sample path's bound of 13 and the
mesh units' bound of 4 are met exactly after every core reset: with bounds
of 12 and 3 the workload run fails.

The crossbar's forced fill write was caught only after the ``conflicts``
run gained a frame zoomed out four times, and it is caught through a
handful of collisions in one deterministic run. A run whose proofs are
killed for memory counts proved mutants as survivors: one such run read 24
of 30 and was repeated.

The RTL changes after freeze (commit e611b9c) left the draw and its
survivors as they were: ``signoff run --only
lock,design,bench,coverage,mutants`` on that commit passed, with lines
97.56% (2,758 of 2,827), branches 94.07% (1,095 of 1,164), 27 of 30 mutants
over all modules and 19 of 20 in control logic, the same four survivors.

On commit f03def6 (the formats of ID 0x5452_0002 and the static scene in
the ``dense`` run), ``signoff run --only design,coverage`` passed with
lines 97.95% and branches 94.51%, and ``--only bench`` passed its 12 runs.
The mutant draw was not run on that commit.
