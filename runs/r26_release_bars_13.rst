=====================================================================
r26: release bars of release 1.3, all three configurations on r25
=====================================================================

``signoff run --release`` on the build of r25, each configuration with its
own output folder and 4 threads. The base and revision 1 ran side by side
from a clone of commit 2c05960, which adds to 563ee3c the sign-off recipe
of c9faaa7, the layout picture and r25's figures of those two
configurations in ``runs/signoff.csv``. Revision 2 ran from a clone of
246cfa7, which adds its own figures. Nothing that the build reads changed
after 563ee3c. The base took 75 minutes, revision 1 76 and revision 2
73. The verdicts::

    SIGNOFF FAIL khella_du (not signed off): 28 passed; failed: mutants, goals;
    not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL khella_du_r1 (not signed off): 29 passed; failed: mutants, goals;
    not applicable: antenna, levels, faults
    SIGNOFF FAIL khella_du_r2 (not signed off): 29 passed; failed: mutants, goals;
    not applicable: antenna, levels, faults

Each configuration fails on the two checks whose rows stay open in
``signoff/pending``: 25 of 30 mutants caught (26 needed, the ``tool:``
rows), and the goals on power (25.449, 25.450 and 25.451 mW against at most
25.3) and cell area (9,189.4 and 9,195.1 um2 against at most 8,631.3). The
release bars let no pending row count. Every other check passed: the lock,
the record (20 of 20 figures within 2% of r25's in each), the committed
views against the rebuilt ones, and the frozen tables of both revisions
(7 of 7, with base layers, placement and clock tree kept in revision 2).
The report's lines are in ``r26/signoff_summary_base.txt``, ``_r1.txt``
and ``_r2.txt``. Release 1.3 is therefore not signed off.
