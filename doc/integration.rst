=======================
Raiatea-TNR integration
=======================

``tnr`` is a flat ASAP7 block of 357.48 x 180.36 um that filters one camera
stream. It takes the current frame and its matched features as AXI4-Streams,
reads the previous output frame over an AXI read port and sends the filtered
frame out. The core runs on ``clk`` at 1.5 GHz and the configuration ring
node on ``ring_clk`` at 200 MHz. The block holds one warp lane and 28 SRAM
macros (20 ``fakeram_256x64`` and 8 ``fakeram_256x128``). Its function,
ports and registers are given in the Raiatea-TNR specification and the
Raiatea-TNR interface.

Figures come from the whole sign-off run of commit a5de8af on a clean
clone (runs/signoff_whole_r7.rst) and from the project's own checks on the
same layout, unless another source is named. That run ended in SIGNOFF PASS.
Its base database is built by ``make final`` from the RTL of commit 6fb4be6
and is the same, byte for byte, in a working checkout.

Outline and pins
================

The die has its origin at the lower left corner, and the core lies 1.08 um
inside it (355.32 x 178.20 um). The macros stand in two rows along the north
and south edges with the logic between them. Signals use M1 to M7, and M8
and M9 carry the supply mesh only.

Every signal pin is a 24 x 84 nm shape on the die edge, on M4 at the west
and east edges and on M5 at the north and south edges. The floorplan's pin
constraints assign each group to its edge, keep the side pins in the logic
band between the macro rows, put the read port above the tile banks and
bring ``clk`` in within 10 um of the middle of the south edge. The spans
below are those of the final DEF. The abstract LEF of the hand-off views
gives every pin's exact place.

.. table:: Signal pins by edge

   =====  =====  ======================================  ====  ====================
   edge   layer  ports                                   pins  span (um)
   =====  =====  ======================================  ====  ====================
   west   M4     ``s_axis_pix_*``, ``s_axis_feat_*``     120   y 45.1 to 62.9
   east   M4     ``m_axis_pix_*``                        48    y 87.1 to 99.2
   north  M5     ``m_axi_*``                             183   x 172.9 to 234.3
   south  M5     ``clk``                                 1     x 178.8
   south  M5     ``ring_clk``, ``ring_rst_n``,           70    x 173.5 to 184.2
                 ``ring_in_*``, ``ring_out_*``
   south  M5     ``rst_n``                               1     x 224.5
   south  M5     ``scan_en``, ``scan_in``, ``scan_out``  33    x 19.0 to 332.4
   =====  =====  ======================================  ====  ====================

Clocks and resets
=================

The two clocks are asynchronous to each other. Every signal that crosses
between them inside the block goes through a two-stage synchronizer or is a
held word sampled under a synchronized enable (Raiatea-TNR interface, Clock
crossings). In the shift mode both clocks run at 100 MHz.

.. table:: Clocks

   ============  ==========  =======  ===========  =================  =================
   port          function    shift    uncertainty  insertion at SS    insertion at FF
   ============  ==========  =======  ===========  =================  =================
   ``clk``       666.7 ps    10 ns    20 ps setup  358.0 to 476.0 ps  209.1 to 276.9 ps
                                      8 ps hold    mean 374.7 ps      mean 223.5 ps
   ``ring_clk``  5 ns        10 ns    20 ps setup  169.9 to 175.3 ps  94.4 to 104.2 ps
                                      8 ps hold    mean 173.4 ps      mean 99.4 ps
   ============  ==========  =======  ===========  =================  =================

The insertion delays are those of the flip-flops on extracted parasitics
(``make check-clock-tree``). The SRAM clock pins of ``clk`` lie at 356.3 to
377.3 ps at SS. Most of the spread above the mean is useful skew, and the
registers on port paths lie within 23.5 ps of the mean at SS (sign-off
clocks check, at most 33.3 ps). The timing views carry these delays in their
arcs.

Both resets are active low and asynchronous, and each is synchronized in its
own domain. Both clocks must run during either reset. The interconnect's
read port must be reset together with ``rst_n``.

.. table:: Minimum reset lengths (Raiatea-TNR interface, Resets)

   ==============  ==========================
   reset low       minimum
   ==============  ==========================
   ``rst_n``       32 ``clk`` cycles and
                   6 ``ring_clk`` cycles
   ``ring_rst_n``  8 ``ring_clk`` cycles
   ==============  ==========================

The ports accept transfers within 8 ``clk`` cycles after ``rst_n`` rises.
The ring node forwards the flit presented at the third ``ring_clk`` edge
after ``ring_rst_n`` rises.

Port budgets
============

The constraints give each port group a share of its clock's period for the
logic outside the block. An input budget is the latest arrival at the pin
after the clock edge, and an output budget is the time that the outside
needs before the next edge. Both count from the clock as it arrives at the
block's registers (the mean arrival of the clock's flip-flops), so the
block's insertion delay is not part of the budget. The minimum input and
output delays are 0 ps for every group.

.. table:: Budgets in the function mode

   ==========================================  ============  ======  ======
   ports                                       clock         input   output
   ==========================================  ============  ======  ======
   ``s_axis_pix_*``, ``m_axis_pix_*``          ``clk``       270 ps  270 ps
   ``s_axis_feat_*``                           ``clk``       300 ps  300 ps
   ``m_axi_*``                                 ``clk``       330 ps  330 ps
   ``scan_en``, ``scan_in[14:0]``,             ``clk``       200 ps  200 ps
   ``scan_out[14:0]``
   ``ring_in_*``, ``ring_out_*``               ``ring_clk``  2.5 ns  2.5 ns
   ``scan_in[15]``, ``scan_out[15]``           ``ring_clk``  1.5 ns  1.5 ns
   ==========================================  ============  ======  ======

In the shift mode every port has 3 ns of the 10 ns period, against
``ring_clk`` for the ring ports and chain 15 and against ``clk`` for the
rest. ``rst_n`` and ``ring_rst_n`` have no hold check and a maximum delay of
one period of their clock (666.7 ps and 5 ns, 10 ns in shift). The budgets
assume that a ``BUFx2_ASAP7_75t_L`` drives each input and that each output
drives 5 fF. Cell and net delays are derated by 5% early and late, and the
SRAM macros by 10%. ``scan_en`` is held low in the function mode.
``m_axi_arlen`` is a constant 1.

Supplies and grid
=================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V
at TT and 0.77 V at FF. Their pins are the M9 straps of the grid. Each net
has 17 vertical straps of 1.6 um at a pitch of 21.6 um across the core
height, ``VDD`` centred at x = 9.68 + 21.6 k um and ``VSS`` 3.2 um to the
west of each, k from 0 to 16.

.. table:: Power grid

   =====  ==========  ==========  ============  ==========  =================================
   layer  direction   width (um)  spacing (um)  pitch (um)  use
   =====  ==========  ==========  ============  ==========  =================================
   M1     horizontal  0.018                     0.54        rails on the cell rows
   M2     horizontal  0.018                     0.54        rails on the cell rows
   M5     vertical    0.12        0.072         5.4         straps, joined by the SRAMs' M4
                                                            rails
   M6     horizontal  0.288       0.096         5.4         straps
   M7     vertical    0.544       0.544         10.8        straps
   M8     horizontal  1.6         1.6           21.6        mesh
   M9     vertical    1.6         1.6           21.6        mesh and supply pins
   =====  ==========  ==========  ============  ==========  =================================

The M7 pitch was halved from 21.6 um at commit e02db2e, after the top of the
channels between the north SRAMs dropped 3.02% at sign-off against the 3%
limit (Raiatea-TNR specification, Floorplan).

Power and IR drop
=================

.. table:: Power and static drop

   =====================================  =========================================  =================================
   figure                                 value                                      source
   =====================================  =========================================  =================================
   power at TT, the workload's activity   225.9 mW, of which 189.3 mW is the         sign-off power, whole run of
                                          SRAMs' stated power                        a5de8af
   standard cells, busy and idle windows  68.9 and 3.782 mW (idle 5.5%, at most      ``make check-idle-power``,
                                          15%)                                       base of 6fb4be6
   static drop on ``VDD``                 1.95% (13.7 mV), at most 3%                sign-off ir, whole run of
                                                                                     a5de8af
   static drop on ``VSS``                 1.36%, at most 3%                          as above
   =====================================  =========================================  =================================

The workload is the 1024 x 32 frame rotated 2 degrees of the sign-off
bench. The drop analysis fed the grid from sign-off's default sources,
since the configuration gives no bump positions. The drop with the chip's
own feed of the M9 straps has not been analysed.

Scan
====

All flip-flops are ASAP7 scan flip-flops (SDFH) on 16 chains. Chains 0 to
14 hold the ``clk`` domain and chain 15 the ``ring_clk`` domain. Bit k of
``scan_in`` and ``scan_out`` is the head and the tail of chain k. With
``scan_en`` high the chains shift and every clock gate is open. SDFH has only
an inverted output, so a chain of odd length delivers the complement of
what entered it.

.. table:: Chains (``make check-scan``, final netlist)

   ======================  ============  ==========  ========  ======
   chains                  clock         flip-flops  output    result
   ======================  ============  ==========  ========  ======
   0, 5, 10                ``clk``       2,241       inverted  shifts
   1 to 4, 6 to 9,         ``clk``       2,242       as fed    shifts
   11 to 14
   15                      ``ring_clk``  597         inverted  shifts
   ======================  ============  ==========  ========  ======

The shift simulation holds ``scan_en`` high and both resets low, drives
every ``scan_in`` bit with its own random sequence and compares each
``scan_out`` bit after as many shifts as its chain has flip-flops. No test
patterns for capture have been generated.

Configuration ring
==================

The ring carries two-flit packets, a header and a data flit (Raiatea-TNR
interface, Configuration ring). The block is node 0, and it passes every
flit on through one ``ring_clk`` register stage. A write request has opcode
01 and leaves as a write acknowledge, whose error bit is set when the write
was refused. A refused write leaves its register unchanged and must be
sent again. After both resets the ring master programs the block as below.

.. table:: Programming sequence

   ====  ======================  ==================================================
   step  packet                  purpose
   ====  ======================  ==================================================
   1     read 0x021              ``ID`` reads 0x5452_0002, so node 0 answers
   2     write 0x000 = 0x2       ``CTRL.HOLD`` set, so no snapshot is taken
                                 between the writes that follow
   3     write 0x001 to 0x003    frame size, cell reciprocals and cell sizes of
                                 the luma plane, by the formulas of Raiatea-TNR
                                 interface, Registers
   4     write 0x004 to 0x007    bases of the three planes (byte address bits
                                 [39:8]) and the strides
   5     write 0x008             Jacobi sweeps and the solver's data term weight
   6     write 0x010 to 0x017    the 32 blend weights, byte m of ``BLENDn`` for
                                 index 4n + m
   7     write 0x000 = 0x1       ``CTRL.ENABLE`` set and ``HOLD`` cleared in one
                                 write
   ====  ======================  ==================================================

A list whose snapshot is taken after step 7 uses the new values. The first
frame after ``ENABLE`` rises is passed through, since the block has no
history yet. While ``HOLD`` is set, a new list waits for its snapshot, so
the group of writes should be short. ``STATUS`` (0x020) reports errors and
dropped features and counts output frames.

Memory read traffic
===================

The previous output frame is read in INCR bursts of two 16-byte beats
(``m_axi_arlen`` = 1) at 32-byte aligned 40-bit addresses. The port has no
ID, size or burst signals, so the interconnect must take every request as
such a burst and return the data of all bursts in request order. At most 32
bursts are outstanding, and ``m_axi_rready`` is high outside reset, so
read data is never held back. A response other than OKAY is written like
data and sets ``STATUS.AXI_ERROR``. The system must store each output frame
in the tile word layout of the interface (Raiatea-TNR interface, Memory
read port), since the block reads it as the next frame's previous frame.

.. table:: Read traffic in the bench (``tests/bench/run.sh`` on the RTL of 6fb4be6)

   =====================================  ==============================================
   test                                   reads
   =====================================  ==============================================
   workload, 1024 x 32 rotated 2 degrees  4,174 bursts (133,568 bytes) for 49,152
                                          samples, 2.7 bytes a sample; at most 19
                                          outstanding; 53,698 cycles
   wide, 7680 x 32                        46,042 bursts for 15,360 line rows of the
                                          previous frame
   =====================================  ==============================================

At the required rate of 0.5 samples a cycle (750 Msample/s), 2.7 bytes a
sample come to about 2.0 GB/s of read data. This is an estimate from the
workload's figure. Other motion and frame heights fetch lines again at
other rates, which has not been measured.

SRAM views
==========

The 28 macros use the ASAP7 platform's fakeram views, which have a typical
Liberty view only. That view serves the SS, TT and FF analyses alike, with
a 10% derate on the macros' cell delays against 5% for the cells. Every
timing figure of a path through an SRAM is therefore an estimate, and so
are the arcs of the hand-off timing views that pass through a macro. The
worst setup path of the whole sign-off run (+13.7 ps at SS, from
``u_cache_ctrl.u_map_first.s3_recip[7]`` to ``s4_y[59]``) touches no SRAM. The SRAMs' power is
the power stated in the sign-off configuration, not a measured figure.

Hand-off views
==============

``make views`` writes the views of the final layout, each timing view in a
session of its own with one corner loaded. The constraints of both modes
are read without their input drivers, since a driver would be counted into
every arc. ``manifest.txt`` lists the SHA-256 of each file.
``make views VIEW_SOURCE=DIR`` writes the same set for another final
database, such as the revision's.

.. table:: Views (``make views`` on the base of commit 6fb4be6)

   =================  ================  =================================================
   file               bytes             content
   =================  ================  =================================================
   ``tnr.lef``        5,484,960         abstract LEF
   ``tnr.v``          19,086,941        netlist without physical-only cells
   ``tnr.gds``        198,385,950       final layout
   ``tnr.spef``       179,904,238       parasitics; the kit has one set of extraction
                                        rules, so one file serves every corner
   ``tnr_ss.lib``     1,244,725         timing view of the function mode at SS,
                                        0.63 V, 100 C
   ``tnr_tt.lib``     1,234,826         the same at TT, 0.70 V, 25 C
   ``tnr_ff.lib``     1,244,252         the same at FF, 0.77 V, 0 C
   ``tnr_func.sdc``   172,539           function mode constraints as read on the layout
   ``tnr_shift.sdc``  172,892           shift mode constraints as read on the layout
   =================  ================  =================================================

The constraint files give the port budgets against a clock pin inside the
block, at the mean arrival, so they serve a top level that times the block
from its netlist and SPEF. The four
sessions took 63 s on four threads. The late clock-to-output of the timing
views orders SS above TT above FF for the outputs below, at a clock slew of
20 ps and a load of 5 fF:

.. table:: Clock to output in the timing views (ps, early and late)

   ========================  ===========  ===========  ===========
   output                    SS           TT           FF
   ========================  ===========  ===========  ===========
   ``m_axis_pix_tvalid``     489.0 515.9  355.1 373.7  279.4 292.4
   ``m_axis_pix_tdata[0]``   489.2 516.3  349.2 367.4  270.0 283.1
   ``s_axis_pix_tready``     509.4 527.4  372.7 385.3  294.0 303.5
   ``s_axis_feat_tready``    526.9 549.2  393.8 409.6  319.7 332.1
   ``m_axi_arvalid``         487.3 518.1  356.1 377.3  281.5 297.1
   ``m_axi_araddr[5]``       470.6 497.4  338.5 355.9  264.1 276.2
   ``ring_out_valid``        266.9 283.0  190.1 200.7  146.2 153.9
   ``scan_out[15]``          252.6 265.7  181.0 189.9  141.0 147.5
   ========================  ===========  ===========  ===========

Each figure is the later of the rise and fall delays of the view's early and
late arcs, interpolated in their tables. The views have not been read by a
top level yet.

Differences of the revision
===========================

The revision (both ECOs on the base database) keeps the base's pins,
outline, macros, power grid and clock tree. ECO 1 makes the start of the
tap crossbar's arbitration rotate every cycle over the four tap channels of
the one lane, where the base's order is fixed, channel 0 first (Raiatea-TNR
interface, Revision 1). ECO 2 adds BLEND_LIMIT at ring address 0x018 (bits
9:0, reset 1023, frame-static like the other configuration registers): a
sample further than the limit from its warped previous sample gets zero
blend weight, and the reset value keeps the base's behaviour.

The ECO scripts place only the new and resized cells (21 of the base's
149,547 cells moved, 0.014%), add no clock gate and keep the base's setup
slack in the flow's own timing: +10.1 ps at the slow corner, hold +6.7 ps at
the fast one (runs/eco_timing.rst, ECO syntheses like the synthesis before
them). The ten
``BLEND_LIMIT`` flip-flops keep their write enable as a multiplexer on
ungated ``ring_clk`` leaves. ``make rev-views`` writes the revision's views
as ``make views`` writes the base's, beside its final database
(build/eco/rev/orfs/results/asap7/tnr/base/views). The revision's whole
sign-off run of commit 455d3bf ended in SIGNOFF PASS: setup +14.6 ps at the
slow corner, hold +5.3 ps at the fast one, 225.9 mW on the workload at the
typical corner and a static IR drop of 1.95% (runs/signoff_rev_whole.rst).

Known limits
============

- One warp lane carries 4K at 60 frames per second, not the planned 8K60,
  because the full sign-off fits about 110,000 synthesized cells on its
  build host.
- Paths through the SRAMs are timed on typical views (SRAM views).
- The DRC deck ran on 137 of the die's 684 windows.
- The rtl check of the sign-off rests 539 of its 105,410 compare points on
  its random runs; those points rest on the project's equivalence proof and
  the bench on the final netlist.
- Two mutants survive sign-off's mutant check: one that a white-box
  assertion of the bench catches, and one that changes no output for any
  stimulus that the interface allows (Raiatea-TNR verification).
- The RTL was changed four times after its freeze, with the reasons in the
  specification (RTL freeze).
- The drop was analysed with sign-off's default sources, not the chip's
  feed, and the timing views, which cover the function mode only, have not
  been read by a top level.
- The timing views leave out the path exceptions given with ``-through``
  or ``-to``, so they may be tighter than the block.
