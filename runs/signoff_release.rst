==========================================
Whole sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit df54940 (RTL of the freeze, commit 58841d6): synthesis, the flow to GDS,
the hand-off views, ``signoff run signoff/tnr.toml -j 3 --record`` in both
modes at every corner, then the project's own scripts. The whole target took
206 minutes. Sign-off ended in SIGNOFF FAIL with 26 checks passed; the make
target failed because sign-off did, and every own script after it passed.

.. table:: Verdict by check

   ============================================  ====================================================
   checks                                        result
   ============================================  ====================================================
   lock, size, design, bench, coverage,          pass
   mutants, gatesim (final netlist), equiv,
   structure, crossings, placement, macros,
   grid, routing, power, ir, drc, lvs,
   corners, parasitics, clocks, electrical,
   sdc, constrained, exceptions, goals
   slack                                         open (listed): setup at SS -19.6 ps, 91 of
                                                 72,702 ends, TNS -804 ps; hold +8.7 ps
   rtl                                           could not run: yosys reading the RTL with
                                                 read_slang was killed for memory (the kernel's
                                                 out-of-memory killer, 16.4 GB resident) while
                                                 layout runs of the next flow shared the
                                                 machine; its fallback read_verilog stops at
                                                 ``rtl/tnr_div_pipe.sv`` line 44, which it does
                                                 not parse
   record                                        failed only on its pending row: the run wrote
                                                 its 22 figures to runs/signoff.csv, and a
                                                 recording run compares nothing
   frozen, antenna, rebuilt, levels, faults      not applicable
   ============================================  ====================================================

Lines of the report::

   OPEN  slack        35 of 36 items passed, 1891 s
         fail setup/func/SS: -0.019577 ns (at least 0), u_homography.xf_wr_cell[8]$_DFFE_PP_/QN
         to u_xform_buf.u_xform_0.u_macro/addr_in[7]; 91 of 72702 endpoints miss, by 0.8038 ns in all
   PASS  clocks       16 of 16 items passed, 4751 s
   PASS  gatesim      24 of 24 items passed, 10196 s
   PASS  mutants      2 of 2 items passed, 11720 s
   PASS  power        4 of 4 items passed, 2334 s
   PASS  ir           2 of 2 items passed, 3253 s
   ERROR rtl          run: read_slang: yosys exited with -9: no output; read_verilog: yosys
                      exited with 1: rtl/tnr_div_pipe.sv:44: ERROR: syntax error, unexpected '?'
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row tnr:record: remove the row
         note: 22 figures were written to runs/signoff.csv, not compared

Main figures (runs/signoff.csv, written by this run): 108,260 synthesized
cells, die 64,475 um2, core 63,318 um2, 24,091 um2 of cells, 1.12 m of wire,
224.5 mW at the typical corner with the workload's activity, setup -19.6 ps,
hold +8.7 ps, 145,690 timed ends, 18 exceptions over 4,084 ends, bench
throughput 0.9153 samples per lane and cycle.

The own scripts of the same run: floorplan and layout checks pass (placed
59.2% of the free core, 16 chains of 2,222 to 2,223 and 577 flip-flops, pins
by edge, signals up to M7), SLVT 29.3% of 138,090 routed standard cells, the
clock trees of both modes at both corners are built with all 33,341
flip-flops, 2,463 clock gates and 28 SRAM clock pins of ``clk`` on them,
idle power 3.9 mW against 62.7 mW busy (6.2%), every scan chain shifts, no
control output is unknown after reset, and the routed netlist is proved
equal to the RTL (62 s).

Not judged: the rtl check, which needs the machine to itself (reading the
RTL took 18 GB in an earlier run); the record check, which compares only on
the next whole run. The layout of this run is that of the flow before
commit 85122c4; runs/useful_skew.rst gives the flow since then, on which no
whole sign-off has run.
