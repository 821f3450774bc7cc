=============================================
r13: release bars with the record of r11
=============================================

``signoff run signoff/khella_du.toml -j 8 --release`` from a clean checkout
of 16049d2, on the build that r11 made from f1ae577. Between the two commits
no input of the build changed (only the README picture script, which the
flow does not read), and 16049d2 holds the ``signoff.csv`` that r11
recorded. It took 45 minutes. The verdict::

    SIGNOFF FAIL khella_du (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, antenna, levels, faults

Lock, rebuilt (2 of 2) and record (20 of 20) passed with every other check.
The one failure is the mutant count of r11, 25 of 30 against 26, which the
release bars do not let stand as open. Every figure equals r11's, so the
record check compared them within its 2%.

This is the release run of release 1.0. The report's lines are in
``r13/signoff_summary.txt``.
