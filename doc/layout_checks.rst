=========================
Raiatea-TNR layout checks
=========================

The sign-off command judges the timing, placement, routing, power and IR drop
of the flat ``tnr`` layout. Three targets of the specification are measured
outside it, by the project's own scripts: the standard-cell utilization and
SLVT share of the final layout, the idle power, and the clock tree figures.
Each is a make target with a fault target that must fail.

.. table:: Targets

   ==========================  ===========================================  ==============
   target                      measures                                     build folder
   ==========================  ===========================================  ==============
   ``check-cells``             utilization of the free core, SLVT share     ``build/checks``
   ``check-idle-power``        standard-cell power idle against busy        ``build/checks/power``
   ``check-clock-tree``        insertion delay, skew and slew of the trees  ``build/checks/clock_tree``
   ==========================  ===========================================  ==============

The checks read the layout's files and never build them. The scripts run in
the layout tool (its command line is in ``tools/checks.mk``) with the ASAP7
platform's LEF and NLDM Liberty. The timing views are the SS, FF or TT files of
all three thresholds, and the fakeram macros have a typical view only, which
is used at every corner.

.. table:: Inputs

   ===============  ==================================  ==============================================
   variable         default                             use
   ===============  ==================================  ==============================================
   ``LAYOUT_DEF``   ``build/flow/final/tnr.def``        the layout and its netlist
   ``LAYOUT_SPEF``  the final stage's ``6_final.spef``  extracted parasitics (when empty, they are
                    in ``build/flow/orfs/results``      estimated from the placement)
   ``FLOW_BUILD``   ``build/flow``                      the outline (``outline.mk``) and the lane
                                                        count of the netlist (``lanes.txt``)
   ===============  ==================================  ==============================================

A missing file, a report that cannot be read or a layout tool that stops
makes a check fail. Before routing, a check can be run on the placed DEF with
``make check-... LAYOUT_DEF=build/flow/place/placed.def LAYOUT_SPEF=``.
A layout whose clock ports still drive their sinks directly has no tree. It
is then timed with ideal clocks at a 60 ps clock slew (the sign-off limit on
ASAP7 clock pins), and the reports say so.

Cells
=====

``scripts/check_cells.py`` reads the components of the DEF. Tap cells, fillers
and decaps are not counted as standard cells, and macros are not either. The
free core is the core of the outline less the footprint of every macro grown
by its keep-out (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``, 2 um, clipped
to the core). Overlapping keep-outs of a macro pair are counted once.

The check passes when at most 32% of the standard cells are SLVT (masters
ending in ``_SL``). Utilization is reported and not judged, because the
specification's 56% sizes the outline from the synthesized area (``make
floorplan``, where the free core is the core less the macros without their
keep-outs), and the targets table sets no bound for the final layout.

``check-cells-fault`` writes a copy of the DEF in which every RVT and LVT
standard cell is made SLVT, and expects ``FAIL slvt_share``.

Idle power
==========

The workload run of the testbench (a 1024 x 32 history frame, then the same
frame rotated by 2 degrees) prints the bounds of two windows
(``busy_start_ns`` to ``idle_end_ns``). The busy window runs from the
first input beat of the rotated frame to its last output beat. The idle window
starts 64 cycles later and lasts 2,100 ns, with both clocks running and no
frame.

``tests/power/run.sh`` builds the testbench with a C++ harness of its own in
place of the simulator's main loop. It runs the workload once for the
windows, then once for each window with a SAIF file that opens at the
window's first time slot and closes at its end. The design instance takes the
lane count of the netlist, through a copy of the testbench top in the build
folder. The bench and the memory models are not traced.

``scripts/saif_activity.py`` maps the simulation onto the layout's netlist:

* every register by the RTL name that its instance keeps (an unpacked array
  port that synthesis flattened into one vector has element 0 in its top
  bits),
* every input port except the clocks, whose activity is the SDC's,
* the outputs of the three root clock gates, which the RTL instantiates.

It fails when fewer than 99% of the registers are found, which happens when
the netlist was not synthesized from the RTL that was simulated.

``scripts/window_power.tcl`` annotates the density and the share of time high
of each of these pins (inverted for a QN output), and the timer propagates
them through the logic and the clock tree. The outputs of the leaf clock gates
that synthesis inferred are set to their clock's transition density times the
propagated share of time that their enable is high. Standard-cell power is the
sum of the sequential, combinational and clock groups of ``report_power`` at
the typical corner, which is the sign-off power corner because the sign-off
configuration names none. Macros are left out. The switching power of a net
into an SRAM pin counts under the cell that drives it.

The check passes when the idle power is at most 15% of the busy power.

``check-idle-power-fault`` repeats the idle window with every clock gate held
open (root and leaf gates pass their clock) and expects ``FAIL idle_power``.

What is estimated:

* the activity of every combinational net and of the leaf gates' outputs,
  which the timer derives from its inputs as if they were independent, and
  without glitches,
* one transition too many on each bit that is high when a SAIF file opens,
  because the writer starts every bit at 0 (at most one per 2,100 ns),
* the parasitics, until the routed SPEF exists.

Clock tree
==========

``scripts/clock_tree.tcl`` runs once for each mode (``func``, ``shift``) and
corner (slow SS, fast FF), with one corner loaded and clocks propagated. From
each clock's port it walks through buffers, inverters and clock gates, and
reports three kinds of sink apart: flip-flop clock pins, the clock pins of the
clock gates (the leaves of the tree above them), and the SRAM clock pins. The
insertion delay of a sink is the late arrival of the rising clock edge at its
pin, with the SDC's derates. The skew of a group is its largest insertion delay
less its smallest. ``scripts/check_clock_tree.py`` merges the four reports into
``build/checks/clock_tree/clock_tree.txt``.

The check fails when a clock port drives its sinks directly, or when a group is
empty (``clk`` must reach flip-flops, clock gates and SRAMs, ``ring_clk``
flip-flops). The slew at every pin of a tree is judged only against a limit
that the SDC sets on clock paths (``set_max_transition`` on a clock without
``-data_path``, or on the design). Neither committed SDC sets one, so the worst
slew of each tree is reported and marked as not judged. The Liberty limits
are judged by sign-off.

``check-clock-tree-fault`` adds ``set_max_transition -clock_path 5
[all_clocks]`` to a copy of the functional SDC and expects ``FAIL slew``.

Results
=======

The figures below were made at commit 05cdf59 with the RTL, testbench and flow
edits of the working tree at the time. The routed layout is a trial run of the
flow through routing at one lane (``LANES`` = 1): its DEF and SPEF were given to
the checks as ``LAYOUT_DEF`` and ``LAYOUT_SPEF``.

.. table:: Cells, routed layout at one lane

   ====================================  =======================================
   figure                                value
   ====================================  =======================================
   core                                  67,495 um2
   macros with keep-outs                 30,848 um2
   free core                             36,647 um2
   standard cells                        151,676 cells, 25,969 um2
   taps (not counted)                    8,434 cells, 246 um2
   fillers (not counted)                 374,297 cells
   utilization of the free core          70.9% (71.5% with taps), not judged
   SLVT share                            22.2% (33,677 cells), pass
   fault case, every cell SLVT           100.0%, fails
   ====================================  =======================================

.. table:: Clock tree, routed layout at one lane, functional mode (shift gives the same figures)

   =========  ======  ===============  ======  ==============  ========
   clock      corner  sinks            count   insertion ps    skew ps
   =========  ======  ===============  ======  ==============  ========
   clk        slow    flip-flops       35,273  293.6 to 367.1  73.5
   clk        slow    clock gates      2,629   65.2 to 299.8   234.7
   clk        slow    SRAM clock pins  28      305.1 to 434.8  129.7
   ring_clk   slow    flip-flops       577     135.6 to 143.1  7.5
   ring_clk   slow    clock gates      50      83.6 to 88.2    4.6
   clk        fast    flip-flops       35,273  176.7 to 215.6  39.0
   clk        fast    clock gates      2,629   43.6 to 183.3   139.7
   clk        fast    SRAM clock pins  28      182.2 to 251.1  68.9
   ring_clk   fast    flip-flops       577     79.5 to 84.7    5.2
   ring_clk   fast    clock gates      50      50.0 to 54.4    4.4
   =========  ======  ===============  ======  ==============  ========

The worst clock slew is 109.0 ps at the slow corner and 75.6 ps at the fast
one, both at the input of the clock buffer in front of an SRAM, and 53.5 ps
and 28.4 ps on ``ring_clk``. These are not judged, because the SDC sets no
clock slew limit. The fault case (a 5 ps limit) fails on all 49,462 pins of
both trees.

The idle power could not be judged on the routed layout. Its netlist was
synthesized from an earlier state of the RTL than the one simulated, and only
95.0% of its registers were found in the activity, so the check stops at its
99% rule. With that rule lowered by hand, the idle window gave 3.21 mW against
116.5 mW busy (2.8%), and 123.0 mW with every clock gate held open. The figures
that the check itself passed come from a layout synthesized and placed at two
lanes, in a build folder of its own, from the same RTL that was simulated. It
has no clock tree yet.

.. table:: Idle power, placed layout at two lanes, typical corner, estimated parasitics, ideal clocks

   ==========================  ============  ============  ==========  ========
   window                      internal mW   switching mW  leakage mW  total mW
   ==========================  ============  ============  ==========  ========
   busy (25,415 ns)            20.756        20.860        0.482       42.040
   idle (2,100 ns)             1.043         0.062         0.568       1.677
   idle, every gate open       20.079        8.747         0.566       29.421
   ==========================  ============  ============  ==========  ========

The idle window takes 4.0% of the busy power and passes. With every gate held
open it takes 70.0% and fails. All 41,317 registers were annotated. In the idle
window 582 flip-flops stay clocked (420 in the transform buffer, 69 in the
configuration snapshot, 44 in the feature input, 38 in the ring node and 11 in
the synchronizers, the pixel input and the root gates' enable registers). They
take 0.94 mW of the 1.68 mW, and leakage takes most of the rest.
