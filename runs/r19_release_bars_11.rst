==============================================================
r19: release bars of release 1.1, both configurations on r18
==============================================================

``signoff run --release`` on the build of r18, once for each configuration
(``-j 6`` each, side by side), from a clone of commit 5077c43, which adds to
9b13e9e only the records r17 and r18 and r18's ``runs/signoff.csv``. Each
took about 50 minutes. The verdicts::

    SIGNOFF FAIL khella_du_r1 (not signed off): 30 passed; failed: mutants;
    not applicable: antenna, levels, faults
    SIGNOFF FAIL khella_du (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, antenna, levels, faults

In both the mutant check is the only failure, at 25 of 30 caught, and the
release bars let its pending row count for nothing. The lock check passed,
the record check found every figure within 2% of r18's (20 of 20 in each
configuration), the committed views equal the rebuilt ones in each, and the
ECO's frozen table passed 7 of 7 again. The report's lines are in
``r19/signoff_summary_r1.txt`` and ``r19/signoff_summary_base.txt``.
Release 1.1 is therefore not signed off, for the same cause as 1.0.1.
