========================================================================
r37: sign-off of release 1.6, all five configurations
========================================================================

Commit 3fee368, in a fresh clone on a new build machine (15 cores, 47 GB,
with 40 GB of swap files), with an empty build folder. The build machine of
record r36 had been stopped, and its build with it. Commit 3fee368 has the
design, bench, scripts and views of 8fd8cbd; it changes only the pending
rows that r36's sign-off found stale (the power goal, now met, and revision
1's mutant row). The steps, at the make's default of 8 threads for the
layouts:

* ``make eco2-src``, then side by side ``make views eco eco-views eco2
  eco2-views`` and ``make g900-views`` followed by ``make tall-views``.
  All five configurations went from synthesis to views in 8 minutes.
* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5 SIGNOFF_THREADS=3``
  (``signoff`` 1.6d). It found every layout and view built and ran the five
  sign-off runs side by side at 3 threads each, with the project's own
  checks beside them. Looked at twice during the run, the machine used 41
  GB of memory with 13 GB of swap and 33 GB with 17 GB, and no process was
  killed. It took 63 minutes and ended with
  status 0.

The abstracts and timing models that the build wrote are byte for byte the
committed ones of all five configurations (written from r36's layouts,
af076a8), and ``rebuilt`` passed in all five runs. The figures that the
runs wrote into ``signoff.csv`` equal r36's byte for byte, so this build
repeats r36's layouts as far as sign-off measures them.

The verdicts::

    SIGNOFF OPEN khella_du (not signed off): 27 passed; open: mutants, goals;
    not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r1 (not signed off): 29 passed; open: goals;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r2 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_g900 (not signed off): 29 passed; open: mutants;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_tall (not signed off): 29 passed; open: mutants;
    not applicable: antenna, levels, faults, record

What stays open is on ``signoff/pending``: the mutant check's ``tool:``
rows (25 of 30, 26 needed) of the base, revision 2, the grade and the
derivative, and the cell area goal of release 1.2 in the three 800 MHz
configurations of the old outline. The power goal (at most 25.3 mW) is met
in all three. The grade and the derivative meet their own goals. The check
lines are in ``r37/signoff_summary_base.txt``, ``_r1.txt``, ``_r2.txt``,
``_g900.txt`` and ``_tall.txt``, written by ``scripts/signoff_summary``
from each run's report; the figures are in ``signoff.csv``.

Revision 1 passed the mutant check at 26 of 30. Its survivor 4 (``fetched
!= '0`` stuck at 1 in the thread selector's counter change) was proved
equivalent by the check's spread analysis in 14 s. On revision 2, whose
thread selector differs from revision 1's only by the lines of revision
2's patch, the same analysis of the same mutant was still running at 25 s
when it stopped at its CPU limit, and the equivalence proof's log is
empty, so 4 stays a survivor there, as on the base, the grade and the
derivative. The control draw passed at 19 of 20 everywhere, with 92 set
aside by the check's rule, without proof, and 95 surviving.

Figures
=======

.. list-table:: Sign-off figures of release 1.6, this run
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1
     - Revision 2
     - Grade
     - Derivative
   * - setup at SS / FF, functional mode, ps
     - +47.3 / +382.3
     - +47.3 / +383.0
     - +47.0 / +382.8
     - +36.4 / +339.1
     - +49.4 / +416.8
   * - hold at FF / SS, functional mode, ps
     - +10.4 / +24.6
     - +6.7 / +27.2
     - +6.7 / +26.1
     - +10.6 / +22.8
     - +10.8 / +17.0
   * - scan shift setup at SS, ps
     - +244.5
     - +244.5
     - +244.4
     - +268.6
     - +237.6
   * - clock skew at the port registers, SS, ps
     - 20.4
     - 20.4
     - 20.4
     - 17.6
     - 10.1
   * - power on the workload, mW
     - 25.001
     - 25.002
     - 25.003
     - 27.147
     - 25.178
   * - of which banks / clock / registers / logic / leakage, mW
     - 12.279 / 2.658 / 4.402 / 5.662 / 0.034
     - 
     - 
     - 12.302 / 3.061 / 4.970 / 6.813 / 0.133
     - 12.171 / 2.785 / 4.430 / 5.792 / 0.034
   * - static IR drop, VDD / VSS
     - 1.02% / 0.91%
     - 1.02% / 0.91%
     - 1.02% / 0.91%
     - 1.03% / 0.91%
     - 1.13% / 1.59%
   * - cells after layout / cell area, um2
     - 65,880 / 9,149.8
     - 65,930 / 9,156.5
     - 65,930 / 9,156.5
     - 66,287 / 9,160.9
     - 66,056 / 9,148.9
   * - routed wire, um
     - 532,983
     - 533,628
     - 534,505
     - 570,633
     - 545,148
   * - DRC markers judged / in stock rules (45 windows)
     - 0 / 37,551
     - 0 / 37,615
     - 0 / 37,653
     - 0 / 41,253
     - 0 / 37,186

The worst setup path of the base runs from ``u_uop_queue.class_q[1][4]``
to ``u_share.room_q[1][1][0]``, its worst FF hold path from
``u_cfg_regs.gen_thread[2].threshold_q[1]`` to ``u_share.over_1[1][1][3]``
(a scan hop). The derivative's worst VSS drop (1.59%) is at an east port
buffer, as in r34 (1.47% there).

Own checks
==========

All passed, and the 17 bad inputs failed as they must (``make signoff``
ended with status 0).

.. list-table:: Own checks of this run
   :header-rows: 1

   * - Check
     - Base
     - Revisions 1 and 2
     - Grade
     - Derivative
   * - insertion delay of ``clk`` at SS, most / mean, ps
     - 269 / 249
     - 269 / 249
     - 282 / 258
     - 277 / 258
   * - clock wire above the leaves outside M5 to M7
     - 0
     - 0
     - 0
     - 0
   * - SLVT share after layout
     - 0.3%
     - 0.3%
     - 13.0%
     - 0.2%
   * - hold cells
     - 742
     - 742
     - 940
     - 741
   * - spare groups, cells, share of the cell area (floorplan check)
     - 48, 530, 0.65%
     - 48, 530
     - 48, 532, 0.66%
     - 50, 552, 0.68%
   * - scan chains, flops, faults
     - 8,564, 0
     - 8,572, 0
     - 8,578, 0
     - 8,578, 0
   * - reset capture, flops compared, mismatches
     - 6,706, 0
     - 6,714, 0
     - 6,720, 0
     - 6,720, 0
   * - reset reach, endpoints held
     - 7,012 of 7,012
     - (patched copies not checked)
     - 7,024 of 7,024
     - 7,024 of 7,024
   * - leakage at SS 100 C (``make leakage``), mW
     - 0.301
     - 0.301
     - 0.819
     - 0.302

The base's spares reach a core cell within 30.5 um (flops) to 33.7 um
(inverters and buffers) against 40 um. The revisions' reset reach row is
empty because ``make eco-checks`` and ``eco2-checks`` do not run that
check; the grade and the derivative carry revision 2's RTL, so their row
stands for revision 2's logic.

Weak and not run
================

* The race that release 1.6 mends is not simulated (record r36).
* The derivative's ``rtl`` check (netlist against RTL) passed with one of
  its 27,343 compare points (``u_share.pool_2[2][0]``) resting on 20,000
  random cycles rather than a proof. The grade's gave no such note in this
  run, where r31 and r34 had one on ``u_share.pool_2[2][3]``.
* Revision 1's mutant pass rests on one proof that the check reached on
  revision 1 and not on revision 2.
* Hold at FF of both revisions is +6.7 ps, against +10.4 ps on the base,
  on paths through revision 1's new cells; it passes and was not
  examined further.
* Not run: crosstalk, which no check judges, and DRC on windows beyond
  the 45 that each run drew.
