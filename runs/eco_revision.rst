==============================================
Revision 1: ECO 1 and ECO 2 in simulation
==============================================

Question
--------

The two ECOs of Revision 1 (specification, Revision 1: ECO 1 and ECO 2) are
patches on the frozen sources. The question was whether both copies built
from them pass every unit bench and the whole bench, whether the workload
still reaches half a sample per lane and cycle, what the rotating start does
to the tap waits of the conflicts run, what each ECO adds in registers and
gates, and whether every new check fails on a planted fault.

Every figure below comes from copies built by ``eco.mk`` on the sources of
commit e337750 (``make eco1-unit eco1-bench rev-unit rev-bench eco1-waits
eco-faults``), unless it names another run. The RTL of e337750 is that of
commit 5c2dfe7, on which the syntheses ran.

Unit benches and bench
----------------------

.. table:: Copies of commit e337750

   ======================  ==========================  ==========================
   check                   ECO 1 copy                  revision (ECO 1 and ECO 2)
   ======================  ==========================  ==========================
   unit benches            8 of 8 scripts pass         8 of 8 scripts pass
   crossbar unit bench     8 of 8 runs                 8 of 8 runs
   lane unit bench         6 of 6 runs                 6 of 6 runs
   model unit bench        9 of 9 (313 checks)         9 of 9 (320 checks)
   bench, make bench runs  12 of 12                    12 of 12
   workload                0.9153 samples per lane     0.9153 samples per lane
                           cycle, 53,698 cycles        cycle, 53,698 cycles
   wide (7680 x 32)        0.8875                      0.8875
   ======================  ==========================  ==========================

The frozen copy of the same commit gives the same workload figures, so
neither ECO costs throughput; the requirement is 0.5. The limit frames of ECO
2 close the bench's altbase run, because sign-off takes twelve runs at most,
and ``tests/bench/run.sh limit`` runs them alone.

In the frozen copy the cache unit bench stopped in its one-lane build with
Verilator's internal error on the enum reference ``u_dut.IDLE``, also in a
clean worktree of e337750, while the same sources built and passed 11 of 11
in the copy with the frozen crossbar and in both ECO copies. This was not
pursued further.

Crossbar: rotating start
------------------------

The crossbar unit bench now runs at four lanes and at one lane. Its
per-cycle check computes every grant from the rotating order (start 0 in
reset, one step a cycle), and a directed case puts two or more contenders on
one bank from every start: 4 starts times the 11 sets of two to four lanes
(taps at one lane) are 44 contests in each build, all won in the expected
order. The merge case is judged against the start that it meets.

The bench counts the cycles that each tap channel spends at the crossbar
centre without a grant (``tb/tnr_tb_tap_waits.sv``, bound to the crossbar
in the bench's own file list only). Before is the ECO 1 copy with the frozen
crossbar, that is fixed priority.

.. table:: Conflicts run, longest wait in cycles (make eco1-waits)

   =================  ===========  ==========
   channel            before       after
   =================  ===========  ==========
   0                  1            1
   1                  0            0
   2                  1            1
   3                  0            0
   lost to taps       0 cycles     0 cycles
   lost to fills      71 cycles    71 cycles
   samples per lane   0.8039       0.8039
   and cycle
   =================  ===========  ==========

At one lane no tap waited for another tap in the conflicts run, before or
after, so the waits are those of forced fill writes and do not change. The
same target builds the bench at four lanes as well, where the customer's
case arises. The table below is outside the design as delivered and is given
to help the approval.

.. table:: Conflicts run at LANES = 4, longest wait per lane in cycles (make eco1-waits)

   ====  =================  =================
   lane  before (taps 0-3)  after (taps 0-3)
   ====  =================  =================
   0     1 0 1 1            3 3 4 3
   1     3 1 3 1            3 6 4 6
   2     4 3 4 3            3 3 4 3
   3     9 6 9 6            4 6 3 6
   ====  =================  =================

Lane 3's longest wait falls from 9 to 6 cycles and the longest of all from 9
to 6, while lanes 0 and 1 wait longer than before. Cycles lost to other taps
rose from 32,404 to 33,027 and the rate stayed at 0.2199. On the sources of
commit 5a3986e the same run gave 10 before and 17 after at worst (lane 1,
taps 1 and 3, which lose to tap 0 of their own lane in every order), so the
rotating start spreads the waits over the lanes but bounds no wait.

Blend limit
-----------

.. table:: Limit frames of the bench (revision copy, tests/bench/run.sh limit)

   ======================  ========  ===========  ==========================
   limit                   at limit  one past it  samples changed by blend
   ======================  ========  ===========  ==========================
   40                      274       282          18,841 of 24,576
   0                       320       638          0
   1023                    0         0            24,030 of 24,576
   ======================  ========  ===========  ==========================

Every output is compared bit for bit with the reference model, which applies
the same rule. Then ``BLEND_LIMIT`` = 0 is written at cycle 117,858, during
frame 5 (output beat 138 of 6,144), after the copy of the next list was
taken. Frames 5 and 6 were copied with 1023 and the blend changed 24,049 and
23,923 of their samples; frame 7, copied after the write, changed none.

The lane unit bench draws most warped samples at the limit or one past it
from their predecessor: 1,968 and 1,980 at limit 517, 1,974 and 1,957 at 0,
and samples of the largest differences at 1023. The model unit bench checks
the rule by hand (275 kept, 274 cut, 0 on equal and unequal samples), and its
Python reference applies the limit to its random cases (40 and 88 on two of
them). The ring unit bench reads 1023 after reset, writes and reads the
field under mask ``0x3ff`` and expects it in the copies.

Registers and gates
-------------------

.. table:: Added registers and gates

   ===  ============  ===================  ================================
   ECO  RTL flops     synthesis registers  gates (generic, 2-input)
   ===  ============  ===================  ================================
   1    2             +2                   +32 at one lane, +361 at four
   2    40            +40                  47 for the compare alone
   ===  ============  ===================  ================================

The register counts come from synthesis of the three copies with the
project's script at four threads (base 110,271 cells and 34,165 registers,
ECO 1 109,815 and 34,167, revision 109,995 and 34,207). The cell counts move
by several hundred between these runs, more than the ECOs add, because the
speed goal resizes and restructures the whole clock domain by its slack, so
they do not measure the ECOs. The gates are counted with Yosys and ABC into
generic two-input gates without timing: the crossbar alone at both lane
counts, and for ECO 2 the limit compare as written (47 gates, against 94 for
the two comparators of its first form). Whole modules of ECO 2 changed by -26
to +38 gates between such runs, so the ring node's decode is not counted
apart. The customer estimated about 150 gates and 2 flops for ECO 1 (four
lanes) and about 110 gates and 10 flops for ECO 2. The specification
(Revision 1, Added registers) gives why ECO 2 needs 40 flops.

Faults
------

``make eco-faults`` runs each check on the good copy, which must pass, and
on its fault, which must fail with the named report.

.. table:: Faults (make eco-faults)

   =====================================  ===================================================
   fault                                  first report
   =====================================  ===================================================
   frozen crossbar (fixed priority) in    grant 1, expected 0; with the error limit raised,
   the crossbar unit bench                31 of 44 contests and 2,774 grant cycles fail at
                                          four lanes, 31 and 240 at one lane
   limit compare with a carry in of one   error: output 30060 is 131, expected 244
   (cuts at the limit where prev > cur),
   lane unit bench
   the same fault, bench limit frames     frame 2 (limit 40) sample Y (181, 0) is 555,
                                          expected 583
   bench that takes the written limit as  frame 6 (copied second) sample Y (0, 0) is 50,
   applying at once (+limit_at_write=1)   expected 59
   =====================================  ===================================================

Rebases
-------

The patches were first written on commit 5a3986e, where the copies passed
every unit bench and the bench (workload 0.9153, 53,699 cycles). They were
carried onto the cell-reciprocal formats of commit e1afe19 (register 0x009
taken for RCP_CH, so the writable registers are now 19) and onto the unit
bench work and white-box assertions merged at e337750; the conflicts were in
the register decode and masks, the register counts of the bench and ring
master, the unmapped addresses, the run list and ``tb/bench.f``.

Not run or open
---------------

- The Murphi model of the arbitration pipeline (Raiatea-TNR model checking)
  still has fixed priority and was not rerun. Its checks do not depend on the
  order, but its model is no longer the revised RTL.
- The ECO sign-off, the equivalence proof against the revised RTL, the reset
  and scan simulations and the random-input probe were not run on the copies.
- The four-lane waits come from a bench build outside the design's lane
  count and were taken in one run of one case.
- The syntheses and the generic gate counts were run by hand on the copies
  (the synthesis script with its thread count set to four, Yosys with ABC),
  not by a make target.
