===============================================================
r23: release bars of release 1.2, both configurations on r22
===============================================================

``signoff run --release`` on the build of r22, first the base and then the
ECO configuration (``-j 8`` each), from a clone of commit 07ae7e7, which
adds to 84b3fef only the records r22 and r22's ``runs/signoff.csv``, the
README and the integration notes. The base took 49 minutes and the ECO
43 minutes. The verdicts::

    SIGNOFF FAIL khella_du (not signed off): 28 passed; failed: mutants, goals;
    not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL khella_du_r1 (not signed off): 29 passed; failed: mutants, goals;
    not applicable: antenna, levels, faults

In both the mutant check and the goals check fail, for the two rows that
stay open in ``signoff/pending``: 25 of 30 mutants caught (26 needed) and
the cell area of 9,095.7 um2 (9,101.4 um2 with the ECO) against the goal of
8,631.3 um2. The release bars let no pending row count. The power goal
passed in the goals check, and the hold cell goal in the own cell report
(731 of at most 1,742). The lock check passed, the record check found every
figure within 2% of r22's (20 of 20 in each configuration), the committed
views equal the rebuilt ones in each, and the ECO's frozen table passed 7 of
7 again. The report's lines are in ``r23/signoff_summary_base.txt`` and
``r23/signoff_summary_r1.txt``. Release 1.2 is therefore not signed off.
