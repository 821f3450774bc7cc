=====================================================
r10: scan chains ordered by clock leaf after the tree
=====================================================

``make views BUILD=build/scan THREADS=4`` from an empty build folder at
commit e0b2daa, then the floorplan and scan checks, the scan shift
simulation, the clock and cell reports, and ``signoff run --only
slack,electrical,crossings`` on the result. The comparison build
(``build/scan_before``) is commit 1636e7f at four threads. Its stages up to
the tree were taken from a first build of this branch, whose scripts for
those stages are unchanged, and the rest ran from 1636e7f. Its layout
matches r04 cell for cell (75,517 cells, the same wire length and slacks),
so the sign-off figures of r04 stand for it.

Cause
=====

In r04 the chains were stitched by location after global placement. Only
4,653 of the 8,499 hops from a QN to the next SI stayed inside one leaf
cluster of the tree that was built later. A hop between two clusters times
hold across the part of the clock path that the two flops do not share, and
the timer derates that part late on the capture side and early on the launch
side. Such a hop can miss hold with no skew at all, and hold repair padded
it. The ECO stage added more on the same hops after extraction. Of the 5,747
hold buffers in the r04 layout, 2,764 sat on scan hops alone. The figure of
about 6,400 given for the scan inputs was therefore too high, and the other
half of the hold buffers are on functional paths.

Fix
===

The chains are still stitched by location for placement and for the CI
checks, and a new stage (``4_2_scan_order``) orders them again once the tree
exists. The order follows a depth-first walk of each clock tree, as the
Khella-DU specification describes under Clocking. The stage log::

    Stitch by location: 4653 of 8499 hops inside one leaf cluster, 15763 um of hops
    Chain repeaters removed: 62
    Leaf order: 7560 of 8499 hops inside one leaf cluster, 22069 um of hops, 184 hops buffered

Three trial builds in the same folder came before the committed script.
Their setup figures are for the functional mode at SS on placement
parasitics, taken on the new stage before any repair, where the tree stage
had left +13.7 ps.

The first trial kept the bands of r04 and ordered clusters along them. It
kept 7,559 hops inside a leaf, but 449 of the 940 hops between leaves were
still under the 10 ps hold margin, and the layout ended with 3,613 hold
buffers. The tree walk left 92 such hops.

The second trial, the tree walk alone, left the functional mode 99 ps short.
Chain 8 ended on ``u_rob.g_row[38].squashed_q[2]``, whose QN then drove
36 fF to the ``scan_out`` buffer at the west pin. Repair closed it, but it
restructured about 1,700 more cells than r04 did (3,843 ``remap`` cells
against 2,138), and the layout ended at 73,791 cells. In the third trial
each ``scan_out`` buffer moved beside its chain's last flop, and the worst
path came to -12.4 ps through a hop of 78 um between two flops under one
clock gate (``u_rob.g_row[27].thread_q[0]``). A hop over 15 um now gets its
own buffer beside the driving flop, which brought the stage to +13.6 ps.

Results
=======

Flow figures come from one timing session per build on its final database
and SPEF, with the functional SDC and then the shift SDC read over it.
Sign-off figures come from ``build/signoff/scan_slack`` for r10 and from r04
for the comparison build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1636e7f, as r04)
     - After (r10, e0b2daa)
   * - Cells after layout (own cell report)
     - 75,517
     - 72,981
   * - Hold buffers after the ECO (``hold*`` cells)
     - 5,747 (3,844 BUFx2, 1,903 BUFx4)
     - 3,046 (1,559 BUFx2, 1,487 BUFx4)
   * - of which on scan hops alone
     - 2,764
     - 144
   * - Hold buffers after the post-tree repair
     - 3,972
     - 2,072
   * - Buffers on long hops (``scan_hop_*``)
     - none
     - 181
   * - Utilization of the core (own cell report)
     - 60.5%
     - 59.2%
   * - Wire length, detailed route
     - 564,341 um
     - 572,891 um
   * - Flow func setup, SS and FF (ps)
     - +32.3, +395.5
     - +41.0, +400.4
   * - Flow func hold, SS and FF (ps)
     - +24.1, +9.5
     - +30.3, +10.1
   * - Flow shift setup, SS and FF (ps)
     - +1,114.6, +1,183.4
     - +1,109.7, +1,181.1
   * - Flow shift hold, SS and FF (ps)
     - +24.1, +9.5
     - +30.3, +10.1
   * - Sign-off func setup, SS and FF (ps)
     - +43.3, +414.9
     - +53.1, +414.0
   * - Sign-off func hold, SS and FF (ps)
     - +23.6, +10.8
     - +29.1, +10.7
   * - Sign-off shift setup, SS and FF (ps)
     - +1,117.0, +1,184.1
     - +1,112.6, +1,182.5
   * - Sign-off shift hold, SS and FF (ps)
     - +23.6, +10.8
     - +29.1, +10.7
   * - Insertion delay of ``clk`` at SS, aged
     - 272 ps (mean 248 ps)
     - 271 ps (mean 249 ps)
   * - Clock wire outside M5 to M7 above the leaves
     - 0 um
     - 0 um

The sign-off run gave::

    PASS  crossings    7 of 7 items passed, 185 s
    PASS  electrical   13 of 13 items passed, 933 s
    PASS  slack        42 of 42 items passed, 935 s
    figures: period_ns=1.25 setup_slack_ns=0.053092 hold_slack_ns=0.010705

The worst hold at SS in both modes is still a scan hop
(``u_int_free_list.g_bank[1].g_entry[0].tag_q[1]`` to the SI of entry 1),
now at +29.1 ps. Hold repair works to a 10 ps margin, so the FF figures sit
on it before and after.

The clock report of r10 (``make clock-report``) by layer::

    layer     above_leaf_um  pin_access_um        leaf_um
    M2                 16.2           16.2         2593.0
    M3                 10.7           10.7         4972.5
    M4                 18.9           18.9         2096.3
    M5               1448.0            0.0          669.8
    M6               4292.9            0.0          261.8
    M7               4829.9            0.0           78.2
    CHECK clock_wire_outside_um 0.0 on 0 nets limit 0 PASS

The tree is built before the ordering and is the same tree, and insertion
delay moved by 1 ps through the repairs that follow. The wire grew by
8,550 um (1.5%). About 6,300 um of that is the longer hops, because a clock
gate's cluster can spread over a larger region than the stitch by location
covered in short steps.

Checks
======

The scan shift simulation on ``build/scan/6_final.def`` shifted every chain
with 0 faults (``CHECK scan_chains 8515 flops in 16 chains, 0 faults PASS``),
with clk chains of 561 and 562 flops and 96 on ``cfg_clk``. Each own check
failed on its bad input (``make checks-bad-inputs``). The floorplan check
passed on the placed design (``check-floorplan``) and on the ordered chains
(``check-scan-order``), with 0 failures each.

The equivalence job of the tool layer, pointed at the final database
(``make equiv EQUIV_DB=build/scan/6_final.odb``), proved the final netlist
with its 181 hop buffers equal to the RTL, with ``scan_en`` held at 0 and
the scan outputs taken off.

Not run on this build: the full sign-off and the CI target. The stages up to
detailed placement and the chains that CI checks are those of 1636e7f, so
the placed netlist that CI proves is unchanged. The unknowns-after-reset
check was not run again, since no input of synthesis changed.
