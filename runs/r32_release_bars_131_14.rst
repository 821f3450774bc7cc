==================================================================
r32: release bars of 1.3.1 and 1.4, and four more DRC draws
==================================================================

``signoff run signoff/NAME.toml --release -j 4 --out
build/signoff/release_NAME`` on the build of run r31 (commit c9bef6b), in
the same clone, for the base, revision 1, revision 2 and the 900 MHz grade.
Each started as soon as its configuration's record run of r31 had ended,
so that the clone's ``runs/signoff.csv`` held its r31 figures, which the
release run's ``record`` check compares with. Nothing else in the clone
changed. The four ran side by side.

The verdicts::

    SIGNOFF FAIL khella_du (not signed off): 28 passed; failed: mutants, goals;
    not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL khella_du_r1 (not signed off): 29 passed; failed: mutants, goals;
    not applicable: antenna, levels, faults
    SIGNOFF FAIL khella_du_r2 (not signed off): 29 passed; failed: mutants, goals;
    not applicable: antenna, levels, faults
    SIGNOFF FAIL khella_du_g900 (not signed off): 30 passed; failed: mutants;
    not applicable: antenna, levels, faults

The base, revision 1 and revision 2 fail on the two checks whose rows stay
open in ``signoff/pending``: 25 of 30 mutants caught (26 needed, the
``tool:`` rows), and the goals on power (25.449, 25.450 and 25.451 mW
against at most 25.3) and cell area (9,189.4 and 9,195.1 um2 against at
most 8,631.3). The grade fails on the mutant check alone. The release bars
let no pending row count. Every other check passed in all four: the lock,
the record (20 of 20 figures of each configuration against r31's in
``runs/signoff.csv``), the committed views against the rebuilt ones, and
the frozen tables (revision 1 and revision 2 7 of 7, the grade 4 of 4
against the base). The runs took 89 (base), 89 (revision 1), 89
(revision 2) and 97 minutes (the grade). The report lines are in
``r32/signoff_summary_base.txt``, ``_r1.txt``, ``_r2.txt`` and
``_g900.txt``. Releases 1.3.1 and 1.4 are therefore not signed off.

DRC draws
=========

The drc check runs the kit's deck on 45 of the die's 221 windows of 10 um,
drawn by the run. Beside r31's own draw on the base, ``signoff run
signoff/khella_du.toml --only drc --seed N -j 2 --out
build/signoff/drc_seed_N`` ran on the base's GDS of r31 for N = 11, 12, 13
and 14, side by side with r31's sign-off runs. ``scripts/drc_windows
--die 163.35 126.9 --grid 17 13`` counted the windows from the window GDS
files that each draw leaves in its ``drc/`` folder; given a grid of 8 by 6,
which is not the check's, it stopped on two windows of one draw in one
cell, as it must.

.. list-table:: DRC on the base of r31 (GDS sha256 3d868763...)
   :header-rows: 1

   * - Draw
     - Windows
     - Markers judged
     - Markers in rules that stock blocks break too (not judged)
     - Time at 2 or 4 threads
   * - r31 (the sign-off's own draw)
     - 45
     - 0
     - 39,621 in 14 rules
     - in the full run
   * - seed 11
     - 45
     - 0
     - 38,793 in 16 rules
     - 2,887 s
   * - seed 12
     - 45
     - 0
     - 35,544 in 17 rules
     - 2,734 s
   * - seed 13
     - 45
     - 0
     - 39,390 in 14 rules
     - 2,952 s
   * - seed 14
     - 45
     - 0
     - 38,139 in 15 rules
     - 2,828 s
   * - union of the five
     - 133 of 221
     - 0
     -
     -

The four seeded draws alone cover 120 windows, so the draws overlap, and
88 windows were not judged by any draw. Every figure of the table equals
that of the same draws on r28's build (record r29). The sign-off verdict
stays that of the full runs. Revisions 1 and 2
change only a few nets of the base and were not drawn again; the draws of
their own r31 runs and the grade's cover 50 windows together, with 0
markers judged in each.
