==============================================================
Whole sign-off of commit 5c2dfe7: the new number formats
==============================================================

Run
---

``make signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` on a clean clone of
commit 5c2dfe7, started at 18:05 on 2026-12-25. Against the whole run of
commit ca22772 (runs/signoff_whole_r4.rst) the RTL carries the number
formats of commit e1afe19 (24- and 28-bit cell reciprocals of the rounded-up
cell sizes, positions rounded to the nearest 1/32 sample;
runs/identity_mesh_formats.rst), and the locked limits carry the outline as
a goal (die area at most 64,476 um2). The run took 3 h 11 min (11,467 s).

Sign-off passed 27 checks and failed one, rtl, which stopped with an error
of its own while reading its 5.8 GB reading of the RTL::

   ERROR rtl          0 of 1 items passed, 1659 s
           error run: signoff itself failed (JSONDecodeError("Expecting ',' delimiter: line 251499201 column 14041 (char 5866176534)")); see build/signoff/tnr/rtl.traceback
   SIGNOFF FAIL tnr (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The file was written at 18:28. During the run the shared disk of the host
ran down to a few tens of megabytes free at one point, and the reading
fails 5,866,176,534 characters into the file, so a short write is the
likely cause; the file was deleted to free space before it was read
further. After space was freed, ``signoff run signoff/tnr.toml --only rtl`` on the same
clone and build, with the sources of commit 6e411f0 (RTL, constraints,
flow and configuration equal to those of 5c2dfe7; only benches and
documents differ), passed::

   PASS  rtl          7 of 7 items passed, 2218 s
           note: not a full proof: 268 of 105233 compare points rest on 20000 random cycles (g_lane[0].u_warp_lane.fq_push_entry[32], g_lane[0].u_warp_lane.fq_push_entry[33], g_lane[0].u_warp_lane.fq_push_entry[34] and 265 more)

So every check has passed on this netlist and layout, but not in one run:
the base has no whole run that ended in SIGNOFF PASS since the format
change, and one is still owed.

The other checks' lines::

   PASS  equiv        6 of 6 items passed, 2346 s
   PASS  slack        36 of 36 items passed, 2891 s
   PASS  ir           2 of 2 items passed, 3436 s
   PASS  bench        16 of 16 items passed, 3826 s
   PASS  gatesim      24 of 24 items passed, 9943 s
   PASS  drc          3 of 3 items passed, 10298 s
   PASS  mutants      2 of 2 items passed, 10929 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

The bench, coverage and mutant figures of this run come from the bench of
commit 5c2dfe7 (26 of 30 mutants, 2 proved equivalent and 1 set aside; 19
of 20 in control logic). The bench has since gained the static scene, the
repeated list and the walker start checks; ``signoff run --only
lock,design,bench,coverage,mutants`` on commit f0594ab with that bench
passed with 29 of 30 and 19 of 20 (doc/verification.rst). A run of ``--only
lock,design,bench,coverage,mutants,gatesim`` with the bench of commit
6e411f0 on the same build passed lock, design, coverage and bench (16 of 16
items) and was stopped before its mutant and gate-level runs ended, to
land within the session, so gate-level simulation has not run with the new
bench cases.

Own scripts of the same run
---------------------------

All passed, and ``make signoff`` failed on the sign-off alone::

   PASS utilization: synthesized and scan 56.4% of the free 38037 um2 (target 56% within 1%)
   PASS utilization: placed 59.6% (22681 um2), at most 66%
   PASS chain_balance: chains 0 to 14 hold 2237 to 2238 flops (0.04%, at most 2%)
   PASS slvt_share: 26085 of 139450 standard cells SLVT (18.7%, at most 32%)
   PASS idle_power: idle 3.617 mW is 5.3% of busy 68.300 mW in standard cells, at most 15%

with the 16 chains shifting on the final netlist, 14 of 14 control outputs
known after reset, the clock trees of both modes at both corners (33,568
flip-flops of ``clk`` at 372.2 to 455.6 ps at SS, SRAM clock pins 359.1 to
390.2 ps) and the routed netlist proved equal to the RTL at its outputs
from reset (48 s).

Rebuild
-------

``make compare-builds`` found the flow of this clean clone equal to the
flow of commit e1afe19 built in a working checkout (build/exp/fmt): the
routed database, the DEF and both netlists byte for byte, and the GDS
record by record apart from the dates in its headers::

   same orfs/results/asap7/tnr/base/6_final.odb: 7a9f6098d163bfdd 7a9f6098d163bfdd (336288558 and 336288558 bytes)
   same final/tnr.def: 7bd63c16b7e37599 7bd63c16b7e37599 (3616514 and 3616514 lines)
   same final/tnr.gds: 799db6bd4ec39292 799db6bd4ec39292 (22246239 and 22246239 records)

The same script finds the build of commit ca22772 different in all five
files.

Before and after
----------------

.. table:: Whole runs of commits ca22772 and 5c2dfe7

   ==============================  ==================  ==================
   figure                          ca22772             5c2dfe7
   ==============================  ==================  ==================
   synthesized cells (registers)   108,025 (33,904)    110,243 (34,165)
   routed standard cells           139,442             139,450
   standard-cell area              24,055 um2          24,163 um2
   setup at SS                     +12.2 ps            +10.2 ps
   hold at FF                      +9.1 ps             +9.4 ps
   static IR drop, VDD             1.97%               2.50% (17.5 mV)
   power, typical corner           226.1 mW            225.0 mW
   idle share                      5.4%                5.3%
   SLVT share                      18.8%               18.7%
   utilization, synthesis + scan   55.7%               56.4%
   utilization, placed             59.0%               59.6%
   die area                        64,475 um2          64,475 um2
   7680 x 32 throughput            0.8934              0.8875
   ==============================  ==================  ==================

The worst setup path is again the vertex store's read data into the
feature accumulator's sums (``u_vertex_1`` to ``u_feat_accum.sum_x[37]``).
The 7680 x 32 frame is slower because its positions now land on other
samples than before, so its fills and conflicts differ; the workload's
0.9153 samples per lane and cycle is unchanged.
