===============================================
Whole sign-off of commit ca22772: SIGNOFF PASS
===============================================

Run
---

``make signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` on a clean clone of
commit ca22772, started at 13:02 on 2026-12-25 with nothing else running.
Against the whole run of commit b5a0e02 (runs/signoff_whole_r3.rst) the
RTL, constraints, flow and outline are unchanged; what changed is the idle
power script, which also reads the synthesis's register record (commit
d9b8d3b), and documents. The run took 3 h 7 min wall (11,239 s) and
``make signoff`` exited 0: the sign-off and every check of the project's
own passed.

The flow repeated exactly at its fixed thread count: runs/signoff.csv as
written by this run is identical to that of the run of commit b5a0e02
(108,025 synthesized cells, 139,442 routed standard cells, 24,054.8 um2,
setup +12.2 ps, hold +9.1 ps, 226.1 mW), and so the committed layout
picture and congestion map of that run show this layout too.

Sign-off ended in SIGNOFF PASS, 28 checks passed; frozen, antenna,
rebuilt, levels, faults and record were not applicable::

   PASS  rtl          7 of 7 items passed, 3018 s
           note: not a full proof: 267 of 104450 compare points rest on 20000 random cycles (g_lane[0].u_warp_lane.fq_push_entry[32], g_lane[0].u_warp_lane.fq_push_entry[33], g_lane[0].u_warp_lane.fq_push_entry[34] and 264 more)
   PASS  slack        36 of 36 items passed, 4153 s
   PASS  ir           2 of 2 items passed, 9065 s
   PASS  gatesim      24 of 24 items passed, 9491 s
   PASS  drc          3 of 3 items passed, 10070 s
   PASS  mutants      2 of 2 items passed, 10592 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the 256 items of the report, one reads otherwise than in the run of
commit b5a0e02: the rtl check proved the next state of 33,652 of 33,919
registers (33,385 before), so 267 compare points rest on its random runs
instead of 534. The netlist is the same; the other items, with every
figure of the table in runs/signoff_whole_r3.rst, are equal to the text.

Own scripts of the same run
---------------------------

All passed. The idle power check, which failed in the run of commit
b5a0e02 on register names, passes here::

   PASS idle_power: idle 3.569 mW is 5.4% of busy 65.500 mW in standard cells, at most 15%

The others, as in that run::

   PASS utilization: synthesized and scan 55.7% of the free 38037 um2 (target 56% within 1%)
   PASS utilization: placed 59.0% (22435 um2), at most 66%
   PASS chain_balance: chains 0 to 14 hold 2221 to 2222 flops (0.05%, at most 2%)
   PASS slack: setup/func/SS worst 8.7 ps
   PASS slack: hold/func/FF worst 9.8 ps
   PASS slvt_share: 26207 of 139442 standard cells SLVT (18.8%, at most 32%)

with the 16 chains shifting on the final netlist, every control output
known after reset, the clock trees of both modes at both corners (flip-flops
of ``clk`` 362.8 to 459.0 ps at SS, SRAM clock pins 358.1 to 387.2 ps,
worst clock-tree slew 66.5 ps) and the routed netlist proved equal to the
RTL at its outputs from reset (45 s).
