=================================================================
r39: clock transition at the bank clock pins, release 1.6.1
=================================================================

Release 1.6's layouts had 16 clock pins over the specification's 80 ps
clock-path transition at SS in every configuration. This
record gives the cause, the change of the clock tree step, the project's
new clock transition check, and the build and sign-off of all five
configurations that followed.

Cause
=====

On a rebuild of f747572, whose design files are those of 3fee368 (release
1.6), the flow's own limit report at ``6_final``
(``reports/6_final.drv.rpt``) listed 16 pins over the SDC's
``-clock_path 80`` limit at SS, 83.7 to 84.6 ps, and no other pin: the
outputs of 16 leaf buffers, each a ``BUFx4`` driving one clock pin of a
bank. The same 16 were over at ``4_1_cts`` already (83.9 to 85.9 ps on the
placement estimate). Each ``fakeregfile_64x64`` has two clock pins,
``rclk`` and ``wclk``, of 25 fF each (its Liberty), and the tree builder
gives each of them a leaf of its own with the cluster buffer, which is
sized for clusters of register clock pins of about 0.5 fF. Nothing in the
flow acted on the report, and the sign-off's electrical check passed these
layouts (r37, 19 of 19 items); its clocks check gives clock-pin slew at
TT only (37.0 ps in r39).

Change
======

Commit 20ae388, ``flow/cts.tcl`` and ``flow/config.tcl``: after
``clock_tree_synthesis`` the stage times the tree with propagated clocks on
the placement estimate and moves each clock buffer whose output is over
``cts_slew_target`` (70 ps) to the next buffer of ``cts_buffers``, in
rounds of the whole tree, before detailed placement. The 10 ps below the
limit cover the step from the estimate to the extracted layout and the
spread between extractors. In each of the three layouts that run the step
(base, grade, derivative) it moved exactly the 16 bank leaves, to
``BUFx6f``, at 56.6 to 59.0 ps on the estimate, in one round; revisions 1
and 2 are ECOs of the base and take its tree.

Commit 4745a06, ``scripts/clock_report.tcl``: the project's clock report
times every pin of the clock nets it traces from the clock ports, drivers
and sinks, at SS on the extracted layout in the functional mode, and fails
on a pin over ``clock_slew_ps`` (80, ``scripts/checks.limits``) or without
a transition from the timer. It writes ``clock_slew.rpt`` into its work
folder.

The check on bad inputs:

* Release 1.6's layouts (the rebuild of f747572): ``CHECK clock_slew_ps
  83.66 at clkbuf_leaf_73_clk/Y, 16 over limit 80 FAIL`` on the base,
  the same 16 leaf outputs as the flow's report, and 16 over on both
  revisions, the grade and the derivative as well (table below), each
  at 82.8 to 83.7 ps.
* ``tests/cases/clock_report/tight.limits`` on the small trunk case, the
  case ``clock_slew`` of ``make checks-bad-inputs``, which passes only if
  the check's own FAIL line appears: failed as it must (10
  pins over 5 ps, worst 22.50 ps).

What was run
============

Commit 4745a06, in ``/work`` on a new build machine (15 cores, 47 GB, 40
GB of swap files) with an empty build folder, at the make's 8 threads:

* ``make eco2-src``, then side by side ``make views eco eco-views eco2
  eco2-views`` and ``make g900-views`` followed by ``make tall-views``
  (about 8 minutes for all five), then ``make views-update
  eco-views-update eco2-views-update g900-views-update tall-views-update``.
  The abstracts came out byte for byte as committed in all five
  configurations; the timing models changed and were committed with the
  tree change (20ae388).
* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5 SIGNOFF_THREADS=3``
  (``signoff`` 1.6d), with the own checks beside the five runs: 74 minutes,
  status 0. Looked at four times during the run, the machine used up to 47
  GB of memory and 22 GB of swap, and no process was killed.
* By hand, the clock report with ``CLOCK_SDC=constraints/shift.sdc`` on the
  base, since the check in ``make checks`` reads the functional SDC only.

The verdicts, the same as r37's::

    SIGNOFF OPEN khella_du (not signed off): 27 passed; open: mutants, goals
    SIGNOFF OPEN khella_du_r1 (not signed off): 29 passed; open: goals
    SIGNOFF OPEN khella_du_r2 (not signed off): 28 passed; open: mutants, goals
    SIGNOFF OPEN khella_du_g900 (not signed off): 29 passed; open: mutants
    SIGNOFF OPEN khella_du_tall (not signed off): 29 passed; open: mutants

The check lines of each report are in ``runs/r39/``, written by
``scripts/signoff_summary``.

Clock transition
================

.. list-table:: Project's clock report, SS, functional mode
   :header-rows: 1

   * - Configuration
     - Clock pins
     - Worst
     - Bank clock pins
     - Over 80 ps
   * - base, release 1.6
     - 11,162
     - 83.66 ps, ``clkbuf_leaf_73_clk/Y``
     - 62.1 to 62.8 ps
     - 16
   * - revisions 1 and 2, release 1.6
     - 11,170
     - 83.66 ps, ``clkbuf_leaf_73_clk/Y``
     - 62.1 to 62.8 ps
     - 16
   * - grade, release 1.6
     - 11,352
     - 83.58 ps, ``clkbuf_leaf_137_clk/Y``
     - 62.2 to 62.7 ps
     - 16
   * - derivative, release 1.6
     - 11,444
     - 83.70 ps, ``clkbuf_leaf_124_clk/Y``
     - 62.1 to 62.8 ps
     - 16
   * - base, release 1.6.1
     - 11,162
     - 64.52 ps, a clock gate's ``CLK``
     - 42.0 to 42.6 ps
     - 0
   * - revisions 1 and 2, release 1.6.1
     - 11,170
     - 64.52 ps, the same pin
     - 42.0 to 42.6 ps
     - 0
   * - grade, release 1.6.1
     - 11,352
     - 68.65 ps, ``clkbuf_leaf_81_clk/A``
     - 42.0 to 44.0 ps
     - 0
   * - derivative, release 1.6.1
     - 11,444
     - 68.98 ps, ``clkbuf_leaf_65_clk/A``
     - 41.8 to 42.7 ps
     - 0

The flow's limit report at ``6_final`` is empty in all five
configurations. In the shift mode the base's report of clock transitions is
the same file byte for byte (11,162 pins, worst 64.52 ps, 0 over); the report's insertion
delay check fails there (7,093 registers without a ``clk`` arrival under
the shift SDC), which says nothing of the transition and was not judged.
The worst pins of the grade and the derivative are inputs of leaf buffers,
11 ps under the limit; they were not over before either, and the step does
not size for a buffer's input.

Other figures against r37
=========================

From ``runs/signoff.csv`` and the reports. Only these figures of the CSV
changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (release 1.6)
     - r39 (release 1.6.1)
   * - setup slack at SS: base, r1, r2, grade, derivative
     - +47.3, +47.3, +47.0, +36.4, +49.4 ps
     - +48.3, +48.3, +48.2, +37.3, +42.8 ps
   * - hold slack at FF: base, r1, r2, grade, derivative
     - +10.4, +6.7, +6.7, +10.6, +10.8 ps
     - +9.9, +9.9, +9.9, +11.2, +10.8 ps
   * - power on the workload: base, r1, r2, grade, derivative
     - 25.001, 25.002, 25.003, 27.147, 25.178 mW
     - 25.025, 25.026, 25.027, 27.004, 25.240 mW
   * - cell area: base, r1, r2, grade, derivative
     - 9,149.8, 9,156.5, 9,156.5, 9,160.9, 9,148.9 um2
     - 9,143.8, 9,150.5, 9,150.5, 9,179.3, 9,144.2 um2
   * - wire length: base, grade, derivative
     - 532,983, 570,633, 545,148 um
     - 533,490, 561,242, 548,389 um

The power goal (25.3 mW) stays met on the base and both revisions, and the
cell area goal (8,631.3 um2) stays missed; the grade's and the
derivative's goals stay met. The insertion delay at most is 269 ps on the
base (mean 249), 282 ps on the grade and 275 ps on the derivative (own
clock report); its least on the base fell from 230.6 to 209.6 ps, which is
the banks' clock pins, now driven by the stronger leaves. IR drop: base
1.02% VDD and 0.91% VSS, grade 1.03% and 0.92%, derivative 1.13% and
1.59%. Hold cells (own cell report): base 684, grade 792, derivative 646.
Leakage at SS (``make leakage``): 0.310 mW base and revisions, 0.582 mW
grade, 0.308 mW derivative.

Own checks
==========

All passed on the five layouts in the run's ``own-checks``: floorplan and
spares (530 cells in 48 groups on the base, share 0.65%, reach within 40
um), scan chains (8,564 flops on the base, 8,572 on the revisions, 8,578
on the grade and the derivative, 0 faults) and scan reset capture, xcheck
on the RTL and the netlists, reset reach (7,012 of 7,012 on the base,
7,024 of 7,024 on the grade and the derivative), pick clock gate, clock
report and cell report; the 18 bad inputs of ``checks-bad-inputs`` all
failed as they must.

Not run and open
================

* The clock transition check judges the functional mode; the shift mode
  was measured once by hand on the base, as above, and not on the other
  four configurations.
* Another extractor's figures on these layouts were not read here; the
  step's 10 ps target margin and the check's own figures (worst 69.0 ps)
  are what stand for them.
* Open as before (``signoff/pending``): the mutant check's tool rows on the
  base, revision 2, the grade and the derivative, and the cell area goal on
  the base and both revisions.
