Stand-in flow run
=================

The floorplan, pin, grid, tap and scan scripts were first brought up on a
stand-in netlist kept in the build folder only: the top ``tnr`` with the
wrappers, clock control, crossbar, ring node and configuration snapshot of the
RTL, and small register-and-logic stubs for the units that had not landed. It
has the 28 macros under the same instance paths as the RTL, 55,011 cells and
10,915 flip-flops.

Findings
--------

- The layout database refuses to swap a master for one with more pins, so the
  scan swap cannot change a DFFHQN into its SDFH twin in place. Each flip-flop is
  now destroyed and made anew under its own name, with D, CLK and QN
  reconnected.
- Macros are snapped to the M4 pin tracks (0.048 um) when placed. With a core
  top off that grid the north row stood 12 nm above the core edge. The outline
  script now adds rows until the core top lies on the grid.
- Timing-driven global placement rebuilds logic on the scan paths, so an SI pin
  can be driven through two functional inverters of the flop before it. The
  floorplan check follows buffers and inverters between chain stages.
- The buffers of the ``scan_en`` tree are kept with dont-touch, which must be
  set only after all of their pins are connected.

Results
-------

The stand-in is smaller than the macro rows need, so its core stood at the row
floor of 307.5 um and 40% utilization, below the 56% target.

.. table:: Stand-in placement

   =================  ============
   figure             value
   =================  ============
   core               307.6 x 154.4 um
   WNS, TNS           -237.2 ps, -11,103.9 ps
   worst hold slack   15.1 ps
   placed cells       66,040
   chains             15 of 689 or 690 flops, ring chain of 577
   run time           floorplan 14 s, placement 28 s
   =================  ============

The failing paths were the stubs' own fold logic and say nothing of the RTL.
The floorplan check passed, each of its three broken copies failed, and the
sign-off early run passed its five checks.
