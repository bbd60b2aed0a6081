==========================
Clock tree at one lane
==========================

With ``LANES`` at 1 the clock tree stage was added to the flow (``make cts``).
The flow now times two corners from the floorplan on, slow (SS, 0.63 V,
100 C) for setup and fast (FF, 0.77 V, 25 C) for hold, each with the fakeram
views. After the tree the constraints are read again with the tree built, so
that the port budgets count from the registers' mean clock arrival, and setup
and hold are repaired with a hold margin of 5 ps.

The stage does the following before the tree is built:

- The three root clock gates (``u_clock_ctrl.u_gate_*.u_icg``) are placed at the
  clock entry in the middle of the south edge, each with its enable register and
  the inverter between them, and legalized.
- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) rather than
  the platform's mean of all layers.
- The skew is bounded at 30 ps and the slew at the registers at 60 ps, since
  the tree builder otherwise spends skew on timing.

The tree builder clocks the SRAMs with the registers, each SRAM on a leaf
buffer of its own. After the tree that buffer's input moves up its branch, so
that the SRAM is clocked at or up to 20 ps before the mean arrival of the
registers that it talks to, and a leaf clock gate whose registers stray more
than 12 ps from the mean would move likewise. The record SRAM clocks and port
skew gives the reasons and figures. The fakeram views ask 50 ps of hold at
every input (R13).

SRAM clock
----------

The SRAM clocks went through two versions before the present one (SRAM clocks
and port skew). The first version hung each SRAM pin straight on the nearest leaf net. The leaf
buffer then drove a long wire to the SRAM's pin edge, which put 157 ps of wire
between the leaf and ``u_xform_buf.u_xform_0.u_macro/clk`` at the fast corner.
The SRAMs were clocked about 330 ps after the registers that write them, hold
failed at 1,298 SRAM pins, and setup from the transform SRAMs missed by 385 ps.
The hold repair then inserted 18,123 buffers. With a buffer beside each pin,
23 of the 28 SRAMs meet their input hold by the choice of net alone; the other
five miss by 5 to 20 ps and are mended by the hold repair.

Repair after the tree
---------------------

The setup repair after the tree first took 697 s of the stage's 779 s, because
the settings of the placement's repair let it go on over every end within
reach. These settings now apply at placement and again from global routing on;
the repair after the tree stops once the worst end stops improving (Tools,
Files). On the same placement the tree stage then took 147 s.

.. table:: Repair after the tree, RTL of 03:25 (120,282 synthesized cells)

   =========================  ===========  ===========
   figure                     every end    worst end
   =========================  ===========  ===========
   setup WNS (slow)           -52.0 ps     -60.7 ps
   setup TNS (slow)           -1,795 ps    -5,180 ps
   hold WNS (fast)            2.5 ps       2.6 ps
   stage time                 779 s        about 150 s
   =========================  ===========  ===========

Buffer family
-------------

On commit ac14873 the tree built of RVT buffers, the flip-flops' threshold,
had 422 to 448 ps of insertion delay. A tree of LVT buffers (``-buf_list``,
the SRAM buffers of the same family) had 357 to 375 ps, and its shorter
branches carry less of the 5% clock derate into each check.

.. table:: Clock tree on commit ac14873, 108,664 synthesized cells

   ==============================  ===========  ===========
   figure                          RVT tree     LVT tree
   ==============================  ===========  ===========
   insertion delay (slow)          422-448 ps   357-375 ps
   skew between registers          26.2 ps      18.1 ps
   skew by the timer, derates in   98.4 ps      78.5 ps
   ring_clk insertion delay        220-224 ps   165-169 ps
   setup WNS after repair (slow)   -24.9 ps     -13.9 ps
   setup TNS after repair (slow)   -2,371 ps    -470 ps
   hold WNS after repair (fast)    3.1 ps       1.4 ps
   hold buffers                    10,037       7,238
   cells after the stage           143,540      140,367
   ==============================  ===========  ===========

The LVT tree is the flow's. The tree builder's own lines for it are in the
log excerpts (Tools, Log excerpts).

``report_clock_skew`` gives 286 ps for clk, from the enable register of the
cache's root gate to the gate's own clock pin; that is the gate at the root of
the tree against a register at a leaf, not skew between registers.

Most hold repair is on scan paths, where the QN of one flip-flop drives the SI
of the next. Before the repair, 4,855 of the 5,941 ends under 10 ps of hold
were SI pins, against 2,965 of the 3,742 under 5 ps. The margin is therefore
5 ps, and the routed repair mends what extraction moves.

Not checked
-----------

- Shift-mode timing is not repaired by the flow; only the functional
  constraints are read.
- The clock slew limit of 60 ps is set at the slow corner; sign-off judges it
  at the typical corner, which the flow does not load.
