==================================================================
r35: release bars of 1.5, all five configurations
==================================================================

``signoff run signoff/NAME.toml --release -j 3 --out
build/signoff/release_NAME`` on the build of run r34 (commit 3f332fd), in
the same clone, for the base, revision 1, revision 2, the 900 MHz grade and
the portrait derivative. Nothing in the clone changed but
``runs/signoff.csv``, which r34's record runs wrote. To end within the
working day, the base's and the derivative's release runs started an hour
before their record runs of r34 ended, those of revisions 1 and 2 as their
record runs ended, and the grade's 10 minutes before its record run ended.
The ``record`` check of a release run compares the run's figures with
``runs/signoff.csv`` at its end, when the rows of r34 were in place for
every configuration (the rows of the four older configurations are the same
as r31's). Up to seven sign-off runs and, for 32 minutes, a CI run shared the
machine.

The verdicts::

    SIGNOFF FAIL khella_du (not signed off): 28 passed; failed: mutants, goals;
    not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL khella_du_r1 (not signed off): 29 passed; failed: mutants, goals;
    not applicable: antenna, levels, faults
    SIGNOFF FAIL khella_du_r2 (not signed off): 29 passed; failed: mutants, goals;
    not applicable: antenna, levels, faults
    SIGNOFF FAIL khella_du_g900 (not signed off): 30 passed; failed: mutants;
    not applicable: antenna, levels, faults
    SIGNOFF FAIL khella_du_tall (not signed off): 30 passed; failed: mutants;
    not applicable: antenna, levels, faults

The base and both revisions fail on the two checks whose rows stay open in
``signoff/pending``: 25 of 30 mutants caught (26 needed, the ``tool:``
rows), and the goals of release 1.2 on power (25.449, 25.450 and 25.451 mW
against at most 25.3) and cell area (9,189.4 and 9,195.1 um2 against at
most 8,631.3). The grade and the derivative fail on the mutant check
alone, with their own goals met. The release bars let no pending row count.
Every other check passed in all five: the lock, the record (20 of 20
figures of each against r34's in ``runs/signoff.csv``), the committed views
against the rebuilt ones, and the frozen tables (revisions 1 and 2 7 of 7,
the grade 4 of 4 and the derivative's ports 0 changes against the base).
The grade's ``rtl`` check passed again with one compare point on random
cycles. The runs took 152 (base), 119 (revision 1), 117 (revision 2), 121
(the grade) and 141 minutes (the derivative). The report lines are in
``r35/signoff_summary_base.txt``, ``_r1.txt``, ``_r2.txt``, ``_g900.txt``
and ``_tall.txt``. Release 1.5 is therefore not signed off.
