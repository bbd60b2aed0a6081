=========================
Routing to the final GDS
=========================

The flow now goes on from the clock tree through global routing (``make
grt``), detailed routing on M2 to M7 with antenna repair (``make route``), a
repair of the routed design on extracted wires (``make eco``) and the final
stage (``make final``): fillers, the final database and DEF, the router's DRC
check, timing on an extracted SPEF read for each corner, the supply analysis
and the GDS merge. M8 and M9 carry the power grid alone. Each stage saves its
database, and a stage runs again only when the checksum of one of its inputs
changes (``build/flow/stamps``).

Global route
------------

With the stock layer adjustment of 0.25 on M2 to M7, global routing on the
RTL of 03:25 ended with 65 gcell edges one track over, 63 of them on M6, and
41 after the repair at global route (Tools, Log excerpts). The congestion
report puts 58 of the 65 edges at x 80 to 120 um and y 100 to 130 um, the mouth of the channel between transform SRAMs 0 and 1 in the north
row. The two 128-bit macros face each other across that channel, and their
read and write buses leave it sideways on M6, whose power straps already take
part of its tracks. The upper layers serve no pin access, so they now keep more
of their tracks than the lower ones.

.. table:: Global route overflow after the repair at global route

   ==========================  =========  ==========================
   adjustment M2-M4 / M5-M7    overflow   netlist
   ==========================  =========  ==========================
   0.25 / 0.25 (stock)         41         RTL of 03:25
   0.25 / 0.15                 3          RTL of 03:25
   0.25 / 0.10                 0          ac14873, 04:07 and 58841d6
   ==========================  =========  ==========================

At 0.15 the last edges were again at the transform channel's mouth, on the
read data of ``u_xform_0``. The usage over all layers is 25%. The congestion
map (doc/congestion.png, commit 58841d6) is drawn by openroad, which routes the
DEF of the global route stage again with the same layers and adjustments; the
macros show as full because they block M1 to M4. The layout picture
(doc/routed.png) is the routed DEF of the same run, with the supply straps
hidden.

Detailed route and repair
-------------------------

Detailed routing took 19 to 24 s and left no violation in any run, and the
final DRC check of the router (``drt::check_drc``) found none. ASAP7 has
no antenna rules, so antenna repair finds nothing to do.

The repair of the routed design extracts the wires, repairs setup, hold and
slew, routes and extracts again after each round, and takes back rounds that
lose. On commit ac14873 with the LVT tree it took setup from -10.8 to -9.5 ps
and fast-corner hold from 7.7 to 9.0 ps. It also padded 3,133 ends that met
hold by less than it keeps for crosstalk and variation, with 2,736 hold buffers
(0.6% of the cell area). Sign-off reads no crosstalk; a hold margin just under
zero would leave the padding out, at the price of the 5 ps margin.

.. table:: Slow-corner setup and fast-corner hold by stage, commit ac14873, LVT tree

   ================  ========  ==========  ===========  ========
   stage             WNS (ps)  TNS (ps)    hold (ps)    cells
   ================  ========  ==========  ===========  ========
   placement         -2.3      -2.3        0.3 (ideal)  128,550
   clock tree        -13.9     -470.5      1.4          140,367
   global route      -11.8     -58.3       7.7          144,488
   detailed route    -10.8     -61.2       7.7          144,488
   routed repair     -9.5      -44.3       9.0          147,219
   final             -9.5      -44.3       9.0          147,219
   ================  ========  ==========  ===========  ========

Cells count taps and macros, not fillers. The routed and final figures come
from extracted wires. The worst ends after routing are the products of the
multipliers in ``u_feat_accum`` (``u_mul_dx.p[26]``, ``sum_y[38]``),
``u_homography.g_mul[0]`` and ``u_mesh_solver`` (``u_mul_y.p[30]``), each with
about 500 ps of logic and no wire over 30 ps.

Two traps of the router's own came up. Its extraction does not hand the
result to the timer, so the first routed figures were timed without wires
(hold -42.6 ps over 19,000 ps of TNS). The flow now writes a SPEF and reads it
for each corner. Its repair settings also stay in the database, so the
settings of the tree's repair held through global routing and left TNS at
-21,952 ps there, until the flow set them back.

Fillers are ``FILLER`` and ``FILLERxp5`` cells alone. The decap cells have M1
shapes that can break spacing to routed wires, and sign-off reads the layout
after routing.

Sign-off figures
----------------

``signoff run --only slack,electrical`` on the final DEF, once on the RTL of
03:25 with the RVT tree and once on commit 58841d6 in ``build/flow``:

.. table:: Flow against sign-off, setup at SS and hold at FF in the functional mode

   =========================  ==========  ==========  ==========  ==========
   figure                     flow        sign-off    flow        sign-off
                              03:25       03:25       58841d6     58841d6
   =========================  ==========  ==========  ==========  ==========
   setup WNS                  -44.4 ps    -41.9 ps    -42.7 ps    -40.7 ps
   setup TNS                  -1,384 ps   -1,067 ps   -2,846 ps   -2,433 ps
   failing setup ends         76          56          not kept    127
   hold WNS                   4.8 ps      4.7 ps      9.0 ps      8.4 ps
   electrical                             1 fail                  pass
   =========================  ==========  ==========  ==========  ==========

The flow's setup reads 2 to 3 ps worse than sign-off's and its hold within
1 ps. ``--only placement,macros,grid,routing,clocks`` on the same layout of
commit 58841d6 passed placement (4 of 4 items), macros (11 of 11), grid (7 of
7) and routing (6 of 6: no router violation, open, short or signal wire above
M7). Clocks passed 15 of 16 items and failed port skew: at SS the clock of
``u_feat_in.word_data[34]`` comes 35.2 ps after the mean of 367.8 ps, against a
limit of 33.3 ps (5% of the period), and 42 of the 442 registers on port paths
are over. Those 42 registers hang behind leaf clock gates that the tree builder
had put on a leaf net; the record SRAM clocks and port skew gives the cause and
the fix. On commit 58841d6 the worst sign-off path runs from the read data of
vertex SRAM 1 into ``u_feat_accum.sum_x[37]``. On the RTL of 03:25 the
electrical check failed on one port: a rebuilt cone had taken the input buffer
of ``m_axis_pix_tready``. The repair settings now keep the buffer of every
port, and the check passes.

Hand-off views
--------------

``make views`` writes the abstract LEF, a Liberty view for each corner, the
netlist, a SPEF for each corner and the constraints of the final layout to
``build/flow/views``. Each Liberty view is written in a session of its own with
one corner loaded, from a copy of the functional constraints without
``set_driving_cell``. On the commit ac14873 layout with the LVT tree it took
33 s; the rise delay from the clock to ``m_axis_pix_tvalid`` reads 477 to
778 ps in the slow view and 270 to 399 ps in the fast one. The views have not
been read by a top level.

Not run
-------

- Metal density fill: the platform has no fill rules.
- The supply analysis in the final stage takes the router's default sources
  and power and reads a worst drop of 27% on VDD (commit 58841d6). It is not
  the sign-off figure, which feeds the grid at its bumps with the workload's
  power, and is not judged here.
- Timing of the shift mode after routing, other than through sign-off's
  clocks group.
- Port skew is estimated by the flow at the slow corner on its own extraction
  (``clock_arrivals.txt`` of each stage); sign-off judges it at every corner.
