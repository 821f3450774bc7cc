=====================================================================
r25: release 1.3 sign-off, the base with spares and revisions 1 and 2
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit b7eb4d0
beside the locked limits, with an empty build folder and the make's default
of 8 threads. The make built the base with the spare stage of section
Release 1.3 of the specification, revision 1 on it, revision 2 on revision
1, the views of all three and the project's checks. Two faults stopped it
and were mended in the same clone:

* The scan check could not read RTL reset values for the 53 spare flops
  and left the capture unjudged. Commit fd1324e expects them at 0 (a free
  spare loads its tie, revision 2's spares hold ``no_l2_flush``, reset 0),
  and the check then passed (6,709 flops compared, 0 mismatches). Nothing
  that the build reads changed.
* The clock check found 0.1 um of M4 on the clock trunk net
  ``clknet_2_2__f_clk`` of the base, outside the M5 to M7 rule (a 96 nm
  segment at x 122.03 to 122.12 um, y 82.48 um, away from any pin). That
  is a miss of the base, listed below. The remaining own checks and the
  three sign-off runs were started by hand with the same make targets;
  commit c9faaa7 then made ``make signoff`` run them all before failing.

The first sign-off of revision 2 failed ``electrical``: four base nets that
the spares joined went over the 150 ps transition limit at SS (202 ps on
revision 1's core reset, 194 ps and 186 ps on the two polarities of address
bit 0, 160 ps on write data bit 3). Commit 563ee3c changed the stage of
revision 2 (record r24 has the trial before it): one next-value gate for
the four threads, address bit 0 through two spare inverters, and a spare
buffer for any base net still over the limit. Revision 2 was built again in
the same clone at that commit (27 spares, 52 nets, no buffer needed), its
views committed, its own checks run, and its sign-off run again with
``--record``. The base and revision 1 are those of b7eb4d0.

The verdicts::

    SIGNOFF OPEN khella_du (not signed off): 27 passed; open: mutants, goals;
    not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r1 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r2 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record

In every configuration all checks passed but ``mutants``, whose draw and
survivors are those of r22 (25 of 30, the ``tool:`` rows), and ``goals``,
which failed on power and cell area (rows in ``signoff/pending``). In
revision 1 ``frozen`` passed 7 of 7 against the new base, and in revision 2
7 of 7 against revision 1, with base layers, placement and clock tree kept.
``rebuilt`` found the committed views equal in all three. The check lines
are in ``r25/signoff_summary_base.txt``, ``_r1.txt`` and ``_r2.txt``, and
the figures in ``signoff.csv``. The three runs ran side by side at 4
threads each and took 73, 75 and 76 minutes (revision 2's second run, beside the release runs of r26).

Before and after
================

.. list-table:: Base of release 1.2 (r22) and of release 1.3 (r25); power on the workload
   :header-rows: 1

   * - Figure
     - r22
     - r25
   * - power (mW)
     - 25.244
     - 25.449
   * - of which the banks (macro group)
     - 12.198
     - 12.197
   * - sequential
     - 4.374
     - 4.451
   * - combinational
     - 6.058
     - 6.041
   * - clock
     - 2.614
     - 2.761
   * - leakage
     - 0.033
     - 0.038
   * - cell area (um2), sign-off
     - 9,095.7
     - 9,189.4
   * - placed cells
     - 65,762
     - 66,672
   * - setup at SS / FF (ps)
     - +47.6 / +394.6
     - +43.7 / +405.9
   * - hold at SS / FF (ps)
     - +25.9 / +11.1
     - +28.0 / +10.9
   * - shift setup at SS (ps)
     - +295.3
     - +228.5
   * - insertion delay, max and mean (ps, own clock report)
     - 275, 251
     - 269, 249
   * - clock slew (ps)
     - 38.5
     - 30.2
   * - IR drop, worst rail
     - 1.01%
     - 1.01% (7.06 mV)
   * - wire (um)
     - 543,520
     - 546,562

.. list-table:: Cells by class (own cell report), base
   :header-rows: 1

   * - Class
     - r22 cells
     - r22 um2
     - r25 cells
     - r25 um2
   * - resized logic
     - 34,741
     - 3,909.6
     - 33,139
     - 3,683.4
   * - flops
     - 8,521
     - 3,158.1
     - 8,521
     - 3,161.9
   * - other logic
     - 8,135
     - 876.3
     - 9,650
     - 1,098.6
   * - repair buffers
     - 5,434
     - 476.7
     - 5,431
     - 471.1
   * - QN inverters
     - 4,321
     - 200.2
     - 4,332
     - 201.9
   * - tree buffers
     - 892
     - 123.3
     - 1,091
     - 130.3
   * - clock gates
     - 378
     - 104.7
     - 378
     - 104.7
   * - rebuilt logic
     - 692
     - 71.4
     - 935
     - 96.5
   * - port buffers
     - 1,099
     - 82.2
     - 1,102
     - 82.7
   * - spare cells
     - none
     - none
     - 553
     - 62.3
   * - hold cells
     - 731
     - 52.4
     - 691
     - 52.7
   * - tie cells, scan hop buffers
     - 818
     - 40.9
     - 849
     - 43.2

The spares take 62.3 um2 and the tree grew by 199 cells (BUFx4 at every
leaf, record r24). The clock group rose 0.147 mW and the sequential group
0.077 mW, of which 0.051 mW are the spare flops.

Revisions 1 and 2
=================

Revision 1 added its 42 cells and removed its tie cell, with no base cell
moved. ``runs/r25/eco_r1_cells.txt`` lists each new cell's displacement from
its target and the worst slack through it: 39 moved 2 um or less, two 5.5
and 5.6 um, and ``no_l2_hold_q`` of thread 0 21.5 um, with 538.5 ps of
setup at SS and 23.0 ps of hold at FF through it. Sign-off counted 111
nets rerouted.

Revision 2 used 27 spares in eight groups and rerouted 52 nets in its own
count (53 in sign-off's, which counts every net whose wires changed): 4
flops, 5 ``NOR2``, 5 ``AO21``, 3 ``AO22``, 4 ``OR2`` and 6 ``INV``, with no
buffer needed. ``runs/r25/eco_r2_spares.txt`` gives each spare's role, its
distance from the cells it joins, against the plan's reach of 40 um, and
the worst slack through it at both corners. Most lie 2 to 28 um on average
from the cells they join. The flops of threads 2 and 3 lie 47 and 42 um
away on average, and 61 and 52 um at most, since the nearer groups' flops
went to threads 0 and 1. Through every used spare the stage's timing keeps
at least +343.0 ps of setup at SS and +25.8 ps of hold at FF, and sign-off
found +44.0 ps of setup at SS and +11.5 ps of hold at FF for the whole
block, as for revision 1. Its goals held: 0 cells added, removed, resized
or moved, 53 nets rerouted against at most 100, and ``frozen`` kept base
layers, placement and clock tree. The own floorplan check counted 27 of 503
spares used against at most 32, and every other spare still tied.

.. list-table:: The three configurations of release 1.3 (run r25)
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1
     - Revision 2
   * - power (mW)
     - 25.449
     - 25.450
     - 25.451
   * - setup at SS (ps)
     - +43.7
     - +44.0
     - +44.0
   * - hold at FF / SS (ps)
     - +10.9 / +28.0
     - +10.9 / +28.1
     - +11.5 / +28.1
   * - cell area (um2)
     - 9,189.4
     - 9,195.1
     - 9,195.1
   * - IR drop
     - 1.01%
     - 1.01%
     - 1.01%
   * - insertion delay, own clock report (ps)
     - 269
     - 270
     - 270
   * - clock wire outside M5 to M7 (own clock report)
     - 0.1 um on one net
     - none
     - none

Mutants. All three configurations drew the same 30 mutants and left the
same five survivors (4, 8, 16, 24 and 29). Of the control draw, the base
and revision 1 caught 19 of 20 (survivor 95) and revision 2 18 of 20:
mutant 92, which holds the core reset term high in the enable of retire's
read gate (``kdu_retire.sv``, ``!rst_n || pick_any``), survives revision
2's bench. The control draw still passes (14 needed). The base and
revision 1 did not catch mutant 92 either: the check set it aside there
after its own analysis (mutants.csv, "set aside"), which an earlier
version of this record read as a catch. Record r28 has the correction.

Not run: the mutant check's analyses to a verdict (tool rows), and nothing
judged crosstalk.
