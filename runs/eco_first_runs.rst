=======================================
First runs of the functional ECO flow
=======================================

The ECO flow (doc/eco_flow.rst) was run on a base rebuilt from the RTL of
commit 72dc139 (the main line with number formats merged), with the ECO
patches as they stood in the ECO worktree and not yet committed there. The
base was built by ``make final NUM_CORES=4`` in 457 s and met the flow's own
timing: setup +7.3 ps at the slow corner and hold +9.5 ps at the fast one.
Every step ran on four threads, one layout run at a time. The figures below
are those of the last runs, with the generator of commit aca0128.

Edit lists
----------

ECO 1 makes the start of the crossbar's priority order rotate. The rotation
reaches every bank's address and enable, so 128 SRAM address pins and the
registers of the return path changed. ECO 2 appends a 10-bit blend limit to
the packed configuration record, which shifts the bit names of every later
field by 10 in the ring registers, both snapshot copies and the frame copy;
the generator pairs those 1,882 registers by function and renames them.

.. table:: Edit lists (``patch.txt``)

   ==========================================  =======  =======
   figure                                      ECO 1    ECO 2  
   ==========================================  =======  =======
   endpoints compared                          36,884   36,924
   unchanged by structure                      25,859   26,542
   unchanged by signature and leaves           10,661   10,095
   unchanged by proof                          187      210
   registers paired by function                0        1,882
   endpoints changed                           175      37
   new registers                               2        40
   new clock gates                             0        1
   clock gates kept with a new enable          125      112
   cells copied                                655      273
   layout nets taken over                      268      230
   of those, through an inverter               47       12
   cells removed                               713      203
   ==========================================  =======  =======

The new registers of ECO 1 joined chain 10, and those of ECO 2 chains 9 to 11
(30 registers of the core clock) and chain 15 (the 10 ring registers, 597 to
607 flip-flops).

Equivalence
-----------

With the generator of the run before, the proof of ECO 1's netlist against its
RTL ended with no answer after 1,511 s (exit 2). A proof of that netlist
against the revised synthesized netlist, register by register, found a
difference in 5 s at the rotation start: a layout net had been taken over on
its signature while it differed from the revised net in rare cases. ECO 2 had
the like fault at the blend limit's clock gate, matched on its signature to the
gate of another address. Since then only a proof lets a layout net or gate
stand in.

.. table:: Proofs of the final netlists against the patched RTL (``make equivalence-eco1``, ``equivalence-rev``)

   =====  ==============================  ==========
   ECO    verdict                         time
   =====  ==============================  ==========
   1      EQUIVALENT (exit 0)             50 s
   both   EQUIVALENT (exit 0)             49 s
   =====  ==============================  ==========

Cells
-----

.. table:: Cells against the base DEF (147,696 cells without fill)

   ==========  =============  ===============
   kind        ECO 1          both ECOs
   ==========  =============  ===============
   added       732            1,041
   removed     713            869
   resized     117            119
   moved       92 (0.062%)    92 (0.062%)
   renamed     0              1,885
   ==========  =============  ===============

The frozen check of sign-off passed 9 of 9 items on both layouts, with the
names that ``make eco1-moves`` and ``rev-moves`` list as excepted. Its own
figure of moved cells is 92 for ECO 1, but 1,964 for both ECOs, because it
pairs cells by name and so counts the renamed registers as moved. In the same run of ``tnr_rev`` (``--only design,bench,frozen,goals``)
the bench passed 17 of 17 items and gave 0.9153 samples per lane and cycle
(at least 0.5), while the design check failed because the ECO patch adds a
thirteenth bench run (``+test=limit``), one over the twelve that sign-off
allows.

Timing
------

.. table:: Flow timing, slow-corner setup and fast-corner hold (ps)

   ====================  ======================  ======================
   stage                 ECO 1                   both ECOs
   ====================  ======================  ======================
   after the ECO route   -430.2 / -2.7           -244.1 / -18.4
   repair round 1        -124.9 / +9.5           -244.9 / +5.4
   repair round 2        -22.8 / +9.5
   repair round 3        -10.7 / +9.5
   repair round 4        -17.6 / +9.5
   ====================  ======================  ======================

Neither revision meets setup. ECO 1's worst ends are the SRAM addresses and
the queues' ``in_ready`` behind the rotated priority (the base met them at
+7.3 ps), and its fourth round lost 6.9 ps, which the script keeps. ECO 2's
are ``f_weight`` of the warp lane: the limit compare of ``e_diff`` and the
weight select sit in one cycle and miss by 245 ps, and the router's repair
sets such ends apart as far behind all others. Hold was repaired in the first
round both times.

Run times
---------

.. table:: Run times (s), four threads

   ==================  =====  =========
   step                ECO 1  ECO 2
   ==================  =====  =========
   synthesis           76     75
   edit list           43     61
   ECO script          111    38
   final stage         42     41
   proof               61     60
   ==================  =====  =========

The GDS merge adds about 20 s to each ECO, and each sign-off frozen run took
about 3 minutes. What CI adds to its flow (``make eco1-moves rev-moves
eco-moves-fault equivalence-eco1 equivalence-rev`` from a built base, no ECO
step built) ran in 586 s and passed: both ECOs, both moves checks, the fault
case and both proofs. In the fault case 2% of the cells of ECO 1's layout were
shifted by a site, and the check failed as it must::

   FAIL moved: 2882 cells moved, over 1.0% of the base's 147696
   shifted cells: failed as expected

Since these runs
----------------

Two faults of the ECO 2 patch that these runs showed are mended in the
patch itself: its limit frames now close the altbase run, so the bench keeps
twelve runs, and BLEND_LIMIT now stands first in the packed configuration
record (commit e239853), so that no register is renamed and the frozen
check's count of moved cells needs no stand-in. A dry run of CI on a clean
clone of commit e239853 (``.ci/run``, 1,626 s, passed) ran both ECOs with
the mended patches on its own flow:

.. table:: Both ECOs in the CI dry run of commit e239853

   ==========================  ===============  ===============
   figure                      ECO 1            both ECOs
   ==========================  ===============  ===============
   moved cells                 92 (0.062%)      93 (0.063%)
   removed cells               713              876
   setup at SS, flow           -17.6 ps         -16.8 ps
   hold at FF, flow            +9.5 ps          +6.1 ps
   proof against patched RTL   equivalent       equivalent
   ==========================  ===============  ===============

The 245 ps miss of the first run of both ECOs is gone with the mended
patch; both revised layouts still miss setup at the slow corner by about
17 ps, after the ECO's repair rounds, and that is open.

