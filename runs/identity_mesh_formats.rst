=====================================
Number formats for the identity mesh
=====================================

Cause
-----

With an identity mesh (a zero solution at every vertex) the warp must map
every sample onto itself, so that a static scene is blended with its
co-located previous sample. The cell reciprocals of the frozen RTL,
RCP_CW = round(2^16 x 24 / W) and RCP_CH = round(2^16 x 16 / H), were
rounded independently of the cell sizes CELL_W = round(16 W / 24) and
CELL_H = H, and positions were truncated. The sweep of every allowed frame
size through the reference model of commit 77cffad (``make
check-identity-sweep-old``) found 12,081,800 of 12,512,448 positions off
their sample and 9,941,615 more than 1/8 sample off, up to 586/32 sample at
7,544 wide, 239/32 at 7,680 wide and 155/32 row at 4,320 high.

Fix
---

Commit e1afe19 takes the reciprocals of the rounded-up cell sizes with 28
fraction bits (RCP_CW = round(2^32 / CELL_W), 24 bits; RCP_CH =
round(2^32 / CELL_H), 28 bits, now in register 0x009) and rounds positions
to the nearest 1/32 sample by a constant row in the position map's product
tree. The specification derives the error (section Identity mesh), and the
formats were reviewed with ten findings (design review, formats review).
The lane's and walker's position accumulators grow to 38 and 42 bits and
the feature accumulator's scaling product to 13 x 28 bits.

.. table:: Before and after the format change

   ==============================  ==========================  ==========================
   figure                          formats of 77cffad          formats of e1afe19
   ==============================  ==========================  ==========================
   identity positions off          12,081,800 of 12,512,448    0 of 12,512,448
   worst identity error            586/32 sample               0
   synthesized cells (registers)   108,025 (33,904)            110,271 (34,165), flow
   flow setup at SS, hold at FF    +8.7 ps, +9.8 ps            +7.3 ps, +9.5 ps
   placed worst slack at SS        (not comparable)            -0.26 ps (TNS -0.26 ps)
   bench                           12 of 12, 0.9153            12 of 12, 0.9153
   ==============================  ==========================  ==========================

The flow of commit e1afe19 (``make FLOW_BUILD=build/exp/fmt final``, 5 min
32 s) gave 110,271 synthesized cells; sign-off's size check counts 110,243
of the same netlist. The new worst flow endpoints are the feature
accumulator's divider and scaling product (+7.3 and +9.7 ps) and the lane's
index register (+7.8 ps). Synthesis stays within the about 110,000 cells
that sign-off fits on this host; the whole run of commit 5c2dfe7 ran to
its end with 14 GB of swap in use at the highest of the readings taken
during it (runs/signoff_whole_r5.rst).

Tests
-----

``make check-identity-sweep`` maps every luma and chroma column of the 897
allowed widths and every row of the 2,145 allowed heights with a zero
solution through the reference model and passes with no position off its
sample; ``make check-identity-sweep-old`` runs the same source on the
model of commit 77cffad and passes only when that sweep fails with the
figures above. The lane unit bench compares the position map with the model
bit for bit at 288 positions at the corners of 7680 x 4320 and 3840 x 2160,
and the dense run of the bench ends with a static scene at 1024 and 1000
wide in which every sample is blended with its co-located previous sample.
