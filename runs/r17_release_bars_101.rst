==========================================================
r17: release bars of release 1.0.1, on the build of r16
==========================================================

``signoff run signoff/khella_du.toml -j 4 --release`` from a clone of commit
3c95696, which adds only the record r16 and its ``runs/signoff.csv`` to
4011cf8, with the build folder of r16. The run took 66 minutes beside two
other runs. The verdict::

    SIGNOFF FAIL khella_du (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, antenna, levels, faults

The release bars let nothing stay open, so the mutant check, which the
pending row covers in r16, fails here, and it is the only check that does.
The lock check passed, the record check found all 20 figures within 2% of
r16's (``record 20 of 20``), and the committed views equal the rebuilt ones
(``rebuilt 2 of 2``). The report's lines are in ``r17/signoff_summary.txt``.
Release 1.0.1 is therefore not signed off, for the cause in
``signoff/pending`` and record r14.
