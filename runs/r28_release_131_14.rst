==============================================================================
r28: sign-off of release 1.3.1 (base, revisions 1 and 2) and the 900 MHz grade
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 94e4795
beside the locked limits, with an empty build folder and the make's default
of 8 threads. One make built the base with the routing fix of record r27,
revision 1 on it, revision 2 on revision 1, the 900 MHz grade from revision
2's RTL (section 900 MHz grade of the specification), the views of all four
and the project's own checks. Every own check passed on every configuration,
and each of the 14 bad inputs failed as it must. Nothing was changed in the
clone before or during the runs, apart from the grade's sign-off
configuration (below), which no build step reads.

The sign-off runs did not go as planned:

* The make started the four sign-off runs side by side. At 06:31 the
  machine ran out of memory: four runs, and four DRC draws of record r29
  that ran beside them, took its 47 GB. The kernel killed the runs of the
  base and both revisions, whose own processes held 7 to 9 GB each. The
  grade's run went on alone.
* The grade's run failed ``power``: the workload ran at 1.25 ns while the
  mode is signed off at 1.111 ns, and the run was stopped at 07:18. Commit
  61ef714 gives the grade's
  configuration a power workload at its period (``+period_ns=1.111``).
  That changes no input of any build.
* The sign-off runs of the base and both revisions were started again on
  the same build with ``make signoff-NAME SIGNOFF_ARGS=--record``, and the
  grade's with ``--record`` at 61ef714. With four runs side by side the
  machine again ran out of memory, and the kernel killed the runs of the
  grade (after 18 checks had passed) and of revision 1. Revision 1's run was
  started a third time beside the release runs of record r29. The make now
  runs at most three sign-off runs side by side (``SIGNOFF_JOBS``, commit
  6cc12c0).

The verdicts::

    SIGNOFF OPEN khella_du (not signed off): 27 passed; open: mutants, goals;
    not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r2 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record

Revision 1 has no verdict from r28: its third record run, and the release
runs of record r29, ended unfinished when the build machine was stopped,
and the build was lost with it. Run r31 built commit c9bef6b again in a
fresh clone, with the same views byte for byte, and signed off all four
configurations (record r31).


The base and revision 2 fail only ``mutants`` (25 of 30, the ``tool:``
rows) and ``goals`` (power and cell area, rows in ``signoff/pending``).
``rebuilt`` passed in all four configurations, after the views of the base
and both revisions were committed from this build's flow (ef5a2dc).
``frozen`` passed in revision 2 (7 of 7 against revision 1, 0 cells added,
removed, moved or resized, 53 nets rerouted). The check lines are in
``r28/signoff_summary_base.txt`` and ``_r2.txt``, the figures in
``signoff.csv``.

The grade
=========

The grade's second run passed lock, rebuilt, size, placement, structure,
grid, design, crossings, frozen (4 of 4: ports, pins, pin order and outline
against the base), LVS, equiv, macros, coverage, electrical, parasitics,
slack, corners and bench before it was killed. Its timing at the grade's
period, from the run's timing sessions: setup +37.5 ps at SS and +351.1 ps
at FF, hold +21.5 ps at SS and +10.5 ps at FF. The grade has no verdict,
and its power, IR drop, routing, DRC, gate-level runs and mutants were not
judged. The own checks on its final layout: 66,053 cells, 9,144.2 um2 of
cells, SLVT 6.2% (6.7% at synthesis), 901 hold cells, insertion delay 274
ps (mean 256), no clock wire outside M5 to M7, 48 spare groups.

Before and after
================

.. list-table:: Release 1.3 (r25) against release 1.3.1 (r28), base and revision 2
   :header-rows: 1

   * - Figure
     - Base r25
     - Base r28
     - r2 r25
     - r2 r28
   * - clock wire above the leaves outside M5 to M7 (own clock report)
     - 0.1 um on 1 net
     - 0.0
     - 0.0
     - 0.0
   * - upper clock wire on M4 / M5 / M6 / M7, um
     - 20.5 / 1,634.4 / 4,607.8 / 2,639.7
     - 20.4 / 1,634.9 / 4,607.9 / 2,639.9
     - 20.4 / 1,634.9 / 4,607.8 / 2,639.8
     - 20.4 / 1,634.9 / 4,607.9 / 2,639.9
   * - setup at SS / FF, ps
     - +43.7 / +405.9
     - +43.7 / +405.5
     - +44.0 / +405.9
     - +44.0 / +405.9
   * - hold at FF / SS, ps
     - +10.8 / +28.0
     - +10.8 / +28.0
     - +11.5 / +28.1
     - +11.5 / +27.3
   * - insertion delay (own clock report), most / mean, ps
     - 269 / 249
     - 269 / 249
     - 270 / 249
     - 269 / 249
   * - power on the workload, mW
     - 25.449
     - 25.449
     - 25.451
     - 25.451
   * - cell area, um2
     - 9,189.4
     - 9,189.4
     - 9,195.1
     - 9,195.1
   * - static IR drop
     - 1.01%
     - 1.01%
     - 1.01%
     - 1.01%

The M4 on the base's upper clock nets is all pin access in r28 (20.4 um,
the same as r25's pin access). The fix moved no cell and changed no other
figure beyond a few tenths of a ps.

Mutants
=======

Both runs drew the same 30 mutants and left the same five survivors as
r25. Control mutant 92 was set aside by the check's analysis on the base
and, this time, on revision 2 as well, so revision 2's control draw is 19
of 20 like the base's. No bench catches 92: it shows at no port (lockstep
runs of the block with and without it, 12 bench runs each on the base and
revision 2), so no test of the sign-off bench can. It breaks the clocking
rule of retire's pick registers (specification, section Clocking), which
the project's pick clock check (``scripts/gate_check``, 60a22b9) holds: 0
idle edges over 15,782 idle cycles on every configuration of this build,
and 15,782 of 15,782 on mutant 92's bad input. The r25 record had read the
base's "set aside" as a catch, which it was not.

Not run: the grade's remaining checks (above), the mutant analyses to a
verdict, crosstalk.
