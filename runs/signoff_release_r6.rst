==================================================================
Whole sign-off of the base with the release bars, commit 16c3689
==================================================================

Run
---

``make signoff-tnr SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release`` on a clean clone
of commit 16c3689, started at 23:54 on 2026-12-25: synthesis and the flow to
GDS at the pinned thread count, the hand-off views, ``signoff run
signoff/tnr.toml -j 3 --release`` in both modes at every corner, then every
check of the project's own. The whole target took 3 h 15 min and passed.
The RTL, constraints and flow are those of the netlist freeze (commit
e1afe19) and of the whole run of commit 5c2dfe7 (runs/signoff_whole_r5.rst);
the bench is that of commit 6e411f0, with the static scene, the repeated
list and the walker start checks, so this is the first whole run with them,
gate-level simulation included. A first start of the same target with
``--record --release`` together stopped at once with SIGNOFF ERROR ("CI and
releases compare figures with the record; write it in a run of your own"),
so the run compared its figures with the record that the whole run of
5c2dfe7 wrote, and every one lay within its bound.

Verdict::

   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` flag is true. Lines of the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  crossings    6 of 6 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  equiv        6 of 6 items passed, 1107 s
   PASS  bench        16 of 16 items passed, 1111 s
   PASS  parasitics   3 of 3 items passed, 2662 s
   PASS  electrical   13 of 13 items passed, 2662 s
   PASS  slack        36 of 36 items passed, 2671 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2671 s
   PASS  coverage     3 of 3 items passed, 2909 s
   PASS  rtl          7 of 7 items passed, 3522 s
           note: not a full proof: 268 of 105233 compare points rest on 20000 random cycles (g_lane[0].u_warp_lane.fq_push_entry[32], ...)
   PASS  macros       11 of 11 items passed, 5205 s
   PASS  power        4 of 4 items passed, 5626 s
   PASS  exceptions   3 of 3 items passed, 7319 s
   PASS  clocks       16 of 16 items passed, 7319 s
   PASS  sdc          21 of 21 items passed, 7320 s
   PASS  constrained  19 of 19 items passed, 7320 s
   PASS  ir           2 of 2 items passed, 7702 s
   PASS  routing      6 of 6 items passed, 8198 s
   PASS  gatesim      24 of 24 items passed, 10354 s
   PASS  drc          3 of 3 items passed, 10985 s
           note: the deck ran on 137 of the die's 684 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 11489 s
           note: survivor 0 (all): rtl/tnr_cache_ctrl.sv:476: bit 111 of 'walk_pass[confirm_part[7:0]] <= confirm_pass' stuck at 1, ...
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s

The run read 46 committed files (RTL, bench, constraints, configuration and
limits, design.json) and three built ones (the final DEF and GDS and the
synthesized netlist), each with its checksum in the report. All 46 are byte
for byte the same at commit 7e7061d and after, so this run stands for any
later commit until one of them changes.

Figures
-------

.. table:: The base before and after the number formats (whole runs)

   ==============================  =====================  =====================
   figure                          ca22772 (old formats)  16c3689 (this run)
   ==============================  =====================  =====================
   synthesized cells (registers)   108,025                110,243 (34,165)
   routed standard cells           139,442                139,450
   setup, SS                       +12.2 ps               +10.2 ps
   hold, FF                        +9.1 ps                +9.4 ps
   IR drop (VDD)                   1.97%                  2.50% (17.5 mV)
   power, typical, workload        226.1 mW               225.0 mW
   idle share                      5.4%                   5.3%
   SLVT share                      18.8%                  18.7%
   utilization (synth / placed)    55.7% / 59.0%          56.4% / 59.6%
   mutants, all / control          pass                   96.7% / 95%
   DRC                             0                      0 (137 of 684 windows)
   ==============================  =====================  =====================

The column of commit ca22772 comes from its record (runs/signoff_whole_r4.rst).
The figures of this run equal those of the whole run of 5c2dfe7, which read
the same layout; only the mutant figure differs (29 of 30 here, 26 of 30
there), from the bench cases added since. The one mutant that survives all
logic is bit 111 of the walker's pass bits, and the one that survives the
control draw is the plane end; the white-box assertions of ``make bench``
catch both (doc/verification.rst). Coverage was 97.95% of lines and 94.51%
of branches, the clock skew 78.0 ps and the port skew 32.7 ps.

Own scripts of the same run
---------------------------

Every own check passed on the same layout, as ``make signoff-tnr`` runs
them::

   PASS utilization: synthesized and scan 56.4% of the free 38037 um2 (target 56% within 1%)
   PASS utilization: placed 59.6% (22681 um2), at most 66%
   PASS chain_balance: chains 0 to 14 hold 2237 to 2238 flops (0.04%, at most 2%)
   PASS routed: routed 1, 0 wiring faults
   PASS slack: setup/func/SS worst 7.3 ps
   PASS slack: hold/func/FF worst 9.5 ps
   PASS slvt_share: 26085 of 139450 standard cells SLVT (18.7%, at most 32%)
   PASS idle_power: idle 3.617 mW is 5.3% of busy 68.300 mW in standard cells, at most 15%
   scan: 16 passed, 0 failed
   xcheck: 14 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)

with the clock trees of both modes at both corners (33,568 flip-flops and
2,484 clock gates on ``clk``, 28 SRAM clock pins, 597 flip-flops on
``ring_clk``) and the routed netlist proved equal to the RTL at its outputs
from reset (43 s).
