==========================================
r38: the mutant check tried again (1.6d)
==========================================

The mutant check was run again, alone, on each configuration whose pending
list holds its tool row (base, revision 2, the 900 MHz grade and the
portrait derivative), to see whether its cause still stands. Revision 1,
which passed the check in r37, was not run.

What was run
============

Commit b44b107, whose RTL, bench and constraints are those of 3fee368
(release 1.6), on the build of r37, sign-off 1.6d, four runs side by side,
each on its own output folder::

    signoff run signoff/CONFIG.toml --only mutants -j 3 --out OUT

What it gave
============

.. list-table::
   :header-rows: 1

   * - Configuration
     - Caught (all modules)
     - Control
     - Check time
   * - base
     - 25 of 30
     - 19 of 20
     - 602 s
   * - revision 2
     - 25 of 30
     - 19 of 20
     - 649 s
   * - grade
     - 25 of 30
     - 19 of 20
     - 658 s
   * - derivative
     - 25 of 30
     - 19 of 20
     - 647 s

Each run drew the mutants of r37 and left the same survivors, 4, 8, 16, 24
and 29, with control mutant 92 set aside by the check's rule and 95
surviving. For every survivor in every run the equivalence proof, under its
20 s CPU limit, left an empty log, and the spread analysis, under its 29 s
limit, left progress lines and no verdict, or on revision 2's survivor 29
an empty log. The verdict of each run is SIGNOFF PARTIAL with the mutant
check open. The cause in the pending rows stands unchanged. The check's
lines of each report are in ``runs/r38/``, written by
``scripts/signoff_summary``.
