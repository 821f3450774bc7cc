====================================================
r21: trial runs of the power and area recovery
====================================================

The measures of section Release 1.2 of the specification were tried one
step at a time on release 1.0.1's synthesis, each judged at global route
with the project's cell report and the stage reports, and the first trial
was routed and timed by the sign-off command (``--only
power,slack,electrical``). Each trial ran the whole layout at 6 or 8
threads in about five minutes. The trials ran on working copies of the
flow that ended as commits 31ffb57 and 8c77397, and the last build is the
one of commit b68a6a5 below.

.. list-table:: At global route (5_1), functional mode, the flow's own timing
   :header-rows: 1

   * - Trial
     - Change
     - Cell area (um2)
     - Hold cells
     - Repair buffers
     - Tree buffers
     - Setup (ps)
     - Hold (ps)
   * - r16
     - release 1.0.1
     - 9,249.3
     - 3,075
     - 7,800
     - 819
     - +38.1
     - +10.0
   * - t1
     - hold cells HB1xp67 to HB4xp67 RVT (H1), no padding of ends that
       meet (H2), first placement without repair passes (P1), power
       recovery with RVT (P2, P3), ``BUFx16f`` as the tree's root cell (C1)
     - 9,192.3
     - 600
     - 8,217
     - 983
     - +25.1
     - +8.0
   * - t2
     - t1 without C1, and setup repair gives slack beyond its margin to
       area and power
     - 9,153.7
     - 604
     - 8,216
     - 843
     - +27.9
     - +9.8
   * - t3
     - t2, and the placement after chain stitching without repair passes
     - 9,095.7
     - 731
     - 5,434
     - 892
     - +29.3
     - +10.3
   * - t4
     - t3 at placement density 0.72 in place of 0.62
     - 9,102.0
     - 968
     - 4,971
     - 925
     - +26.7
     - +10.1
   * - t5
     - t3 with RVT barred until the tree is built
     - 9,106.3
     - 793
     - 5,164
     - 913
     - +28.4
     - +10.1

What each trial showed
======================

t1. The kit's hold buffers took the hold cells from 3,075 to 600 at global
route, and none were added on the routed design, where release 1.0.1 had
added 409 to ends that already met. The routed t1 gave at sign-off 25.28
mW (26.60 in r16), setup +43.2 ps at SS, hold +11.8 ps at FF and +28.8
ps at SS, and passed the electrical check (19 of 19). By class, the hold
cells fell from 0.904 to 0.089 mW and the flops, 94% RVT, from 4.50 to
4.27 mW. The area fell only 1%: setup repair swapped 19,656 cells to RVT
and sized others up, and the first placement without repair passes moved
no area, because the placement after chain stitching added the same
buffers again (8,783 after 3_2).

C1 gave the tree 96 ``BUFx16f`` for 36 ``BUFx24``, because the root cell
also starts every branch behind a clock gate, and 983 tree cells for
819. Clock power stayed at 2.56 mW (2.59 in r16). It was dropped.

t2. Setup repair that gives its spare slack to area and power took 39 um2
more.

t3. With the placement after chain stitching also left without repair
passes, design rule repair on the placed wires added 3,355 buffers for
1,535 slew and 159 fanout violations, and the repair buffers fell from
8,217 to 5,434 (638 to 477 um2). Setup repair sized more cells up in
return (logic 4,808 to 4,857 um2).

t4. A denser placement shortened wires (1,418 slew violations against
1,535) but needed 237 more hold cells and left 614 overflow in the first
incremental routing, for no area gain. Density stays 0.62.

t5. Keeping RVT out of placement let placement end 118 um2 smaller, and
the repair after the tree took it back. RVT stays allowed throughout.

A synthesis with the area goal in place of the balanced one gave 9,351.2
um2 against 9,347.5 um2 (estimate of the synthesis tool, banks included),
so synthesis was left as it is.

The build of commit b68a6a5 (t3's flow) was routed and given to the sign-off
command with ``--only power,slack,electrical``: 25.24 mW on the workload
against the goal of 25.3 mW, setup +47.6 ps at SS, hold +11.1 ps at FF,
and 19 of 19 electrical items. Its cell report gives 9,095.7 um2 and 731
hold cells, none of them added on the routed design. The ECO of revision 1
went through on this base unchanged (42 cells added, one tie cell removed),
but the legalizer put eight of the new cells up to 31.7 um from their
targets, since the rows next to their threads' registers are fuller than
in release 1.0.1.

Where the area goal stands
==========================

t3 is the flow of release 1.2: 9,095.7 um2, 2.0% below r16's 9,281.0 um2,
against the goal of 8,631.3 um2. What is left is fixed by the function or
by a limit. Scan flops take 3,158 um2 (649 um2 more than the
``DFFHQN`` of synthesis), the logic of synthesis 4,427 um2, port buffers 82
um2 (every port needs one), and the repair buffers 477 um2, which hold 241
nets over 32 loads to the fanout limit (590 buffers at least) and about
2,000 nets to the 150 ps transition limit. Removing every hold cell, tree
buffer and tie cell would still leave the goal out of reach. The goal is
listed as missed in ``signoff/pending`` with this figure.

Not done
========

The trials were judged with the flow's own timing at global route, and
only t1 was timed by the sign-off command before the release build.
Crosstalk was not examined, and the placement seed was not varied.
