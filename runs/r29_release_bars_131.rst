==========================================================
r29: four more DRC draws on r28's build; release runs lost
==========================================================

``signoff run signoff/NAME.toml --release`` was started on r28's build of
commit 94e4795, in the same clone, for the base, revision 1 and revision 2,
each with its own ``--out``, beside revision 1's third record run of r28.
None of them ended: the build machine was stopped while they ran, and the
build and the runs' reports were lost with it, so this record has no
release verdict. The release runs of 1.3.1 are those of record r32, on the
build of run r31 (commit c9bef6b), which gave the same views byte for byte.

DRC draws
=========

The drc check runs the kit's deck on 45 of the die's 221 windows, drawn by
the run. Beside r28's own draw, ``signoff run signoff/khella_du.toml --only
drc --seed N`` ran on the base's GDS of r28 for N = 11, 12, 13 and 14, each
with its own ``--out`` (``build/signoff/drc_seed_N``). The windows were
counted by a short script outside the repository, which reads each window's
GDS that the check writes and takes the centre of its cell layers.

.. list-table:: DRC on the base of r28
   :header-rows: 1

   * - Draw
     - Windows
     - Markers judged
     - Markers in rules that stock blocks break too (not judged)
   * - r28 (the sign-off's own draw)
     - 45
     - 0
     - 39,621 in 14 rules
   * - seed 11
     - 45
     - 0
     - 38,793 in 16 rules
   * - seed 12
     - 45
     - 0
     - 35,544 in 17 rules
   * - seed 13
     - 45
     - 0
     - 39,390 in 14 rules
   * - seed 14
     - 45
     - 0
     - 38,139 in 15 rules
   * - union of the five
     - 133 of 221
     - 0
     -

Each seeded run passed ``drc`` (3 of 3 items) in 2,454 to 2,594 s at two
threads, beside r28's runs. The four seeded draws alone cover 120 windows,
so the draws overlap, and 88 windows were not judged by any draw. The
sign-off verdict stays that of r28's full run. Revisions 1 and 2 change only
a few nets of the base and were not drawn again.
