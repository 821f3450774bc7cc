=================================================
r24: trial runs of the spare groups and revision 2
=================================================

The spare plan of section Release 1.3 of the specification was tried on the
synthesis of release 1.2 in four whole layouts at 8 threads (about six
minutes each), judged with the project's cell report and floorplan check
and by the sign-off command with ``--only power,slack,electrical`` (t2:
``--only power``). The trials ran on working copies of the flow that ended
as commit e56ad9d (t3) and df959e1 (t4). The ECO of revision 2 was tried on
revision 1 over the bases of t2 and t3.

.. list-table:: Base layouts, sign-off figures at SS (power on the workload, setup) and FF (hold)
   :header-rows: 1

   * - Trial
     - Change
     - Spares
     - Cell area (um2)
     - Tree cells
     - Hold cells
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
   * - r22
     - release 1.2, no spares
     - none
     - 9,095.7
     - 892
     - 731
     - 25.244
     - +47.6
     - +11.1
   * - t1
     - groups placed by the spare stage and legalized with the rest,
       ``cfg_clk`` flops only in bins with flops on the port's clock net
     - 50 groups, 550 cells, 61.2 um2
     - 9,178.5
     - 908
     - 933
     - 25.552
     - +39.7
     - +10.5
   * - t2
     - t1, and flops behind the port clock's gates count for a ``cfg_clk``
       flop
     - 50 groups, 553 cells
     - not read
     - 887
     - 679
     - 25.524
     - not run
     - not run
   * - t3
     - groups fixed in free sites by the spare stage (e56ad9d)
     - 50 groups, 553 cells, 62.3 um2
     - 9,178.3
     - 930
     - 694
     - 25.615
     - +46.1
     - +10.7
   * - t4
     - t3 with ``BUFx4`` at every leaf of the tree (df959e1)
     - 50 groups, 553 cells, 62.3 um2
     - 9,189.4
     - 1,091
     - 691
     - 25.449
     - +43.7
     - +10.9

Reach. In t2 the floorplan check found the reach of eight of the ten kinds
at 37.0 to 37.9 um. Detailed placement had moved the spares before they
were fixed (median 8.9 um, 220 of 553 over 10 um, at most 41.7 um), so t3
fixes each group in free sites where the spare stage puts it. On t3 and t4
the reach is 28.2 um (``OR2``) to 30.4 um (``AND2``) for the ``clk``
kinds, worst at a port buffer at the core's edge, and 20.1 um for the
``cfg_clk`` flop over the 102 cells of the register port's clock.

Power. The spares cost the power goal. On the sign-off's instance table,
classed by the project's cell report:

.. list-table:: Power of the cells on the workload (mW); the banks add 12.0 mW in every run
   :header-rows: 1

   * - Class
     - r22
     - t2
     - t3
     - t4
   * - flops
     - 4.374
     - 4.388
     - 4.397
     - 4.400
   * - tree buffers
     - 2.417
     - 2.624
     - 2.707
     - 2.561
   * - resized logic
     - 2.470
     - 2.380
     - 2.445
     - 2.397
   * - repair buffers
     - 2.209
     - 2.295
     - 2.209
     - 2.184
   * - spare cells
     - none
     - 0.051
     - 0.051
     - 0.051
   * - the rest
     - 1.774
     - 1.786
     - 1.806
     - 1.856
   * - all cells
     - 13.244
     - 13.524
     - 13.615
     - 13.449

The spare flops take 0.051 mW, inside their cells, as the plan estimated.
The tree took most of the rest: in t3 the tree builder drove 372 of its 781
leaves with ``BUFx6f``, where release 1.2's tree had 178 of 774, and the
tree took 0.29 mW more. Trials of the tree alone on t3's placement were
judged by the clock group of the layout tool's power report at SS (default
activity, placement parasitics), which read 3.50 mW for release 1.2 and
3.74 mW for t3:

.. list-table:: Tree trials on t3's placement, clock group after the tree
   :header-rows: 1

   * - Trial
     - Clock group (mW)
     - Result
   * - spare flops off the tree while it is built, each then hung on the
       nearest leaf
     - 3.69
     - dropped: a spare flop at the north-east corner, 58 um from the
       nearest leaf buffer, took 318 ps of insertion against 276 ps for
       the tree's latest flop
   * - no ``BUFx6f`` in the tree
     - 3.59
     - dropped: mean arrival at SS 266.6 ps against 242.5 ps, worst setup
       before repair -48.1 ps against -36.6 ps
   * - clusters of 20 um, or of 16 and 14 flops
     - 3.62, 3.79, 3.87
     - dropped
   * - ``BUFx4`` at every leaf
     - 3.62
     - kept (t4): mean arrival 236.4 ps, latest flop 274.2 ps

t4 takes back 0.17 mW and misses the goal of 25.3 mW by 0.15 mW. The
miss is listed in ``signoff/pending`` for the three configurations. Its
cause is the tree, which grows on every placement with the spares in (t1
to t3) by more than the spares' own clock load, and the spare flops.

Revision 2. On revision 1 over t2, the first form of the stage put the mask
at each request flop's D as an ``AND2`` of the old D and the spare flop's
QN. The stage's own timing after routing gave setup through the masks of
-3.3, -7.9 and -28.5 ps on threads 1 to 3, since the request's D ends the
share check's long path. The request's D is the inverted OR of the late
share terms and the ``armed`` flop's QN, so the mask went onto that early
input as an ``OR2`` of ``armed`` inverted and the bit (with an ``INVx2`` from
the spare flop's QN, which also feeds the read-back). With that form the
stage used 28 spares, rerouted 52 nets, and had +218.1 ps of setup and
+29.6 ps of hold through the worst used spare. On revision 1 over t3 it
used 28 spares and rerouted 53 nets, and the sign-off command's
``frozen`` (7 of 7, base layers, placement and clock tree kept),
``equiv``, ``rtl`` and ``structure`` checks passed.

Not run in these trials: DRC, LVS, IR drop and the mutant and bench checks,
which the release run r25 makes.
