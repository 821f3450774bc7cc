========================================================================
r31: sign-off of releases 1.3.1 and 1.4, all four configurations
========================================================================

Commit c9bef6b, in a fresh clone on a new build machine (15 cores, 47 GB,
with 40 GB of swap files added before the runs), with an empty build
folder. The build machine of r28 had been stopped, and its build with it.
The steps, all at the make's default of 8 threads and from this one commit:

* ``make eco2-src`` (the patched copy of the RTL that revision 2 and the
  grade share), then side by side ``make views eco eco-views eco2
  eco2-views`` and ``make g900-views``. The base took 9 minutes from
  synthesis to its views, the grade as long, and the two revisions 10
  more.
* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4``. It found every
  layout and view built, ran the project's own checks on the four
  configurations and the 14 bad inputs, then the four sign-off runs side by
  side at 4 threads each (``signoff`` 1.6d). With four runs and the four
  DRC draws of record r32 side by side the machine used all of its memory
  and 18 GB of swap, and no process was killed.

Nothing in the clone changed before or during the runs except
``runs/signoff.csv``, which the runs wrote. The views that the build wrote
(LEF and Liberty of all four configurations) are byte for byte the
committed ones, which came from r28's build of 94e4795, and ``rebuilt``
passed in all four runs.

The verdicts::

    SIGNOFF OPEN khella_du (not signed off): 27 passed; open: mutants, goals;
    not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r1 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r2 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_g900 (not signed off): 29 passed; open: mutants;
    not applicable: antenna, levels, faults, record

The sign-off runs took 94 (base), 97 (revision 1), 102 (revision 2) and
109 minutes (the grade). What stays open is on ``signoff/pending``: the
mutant check's ``tool:`` rows in all four configurations, and the power and
cell area goals of release 1.2 in the three 800 MHz configurations. The
grade meets its own goals (27.084 mW against at most 27.6, 9,144.2 um2
against at most 9,650). The check lines are in ``r31/signoff_summary_base.txt``,
``_r1.txt``, ``_r2.txt`` and ``_g900.txt``, written by
``scripts/signoff_summary`` from each run's report; the figures are in
``signoff.csv``.

Release 1.3.1 against release 1.3
=================================

.. list-table:: Release 1.3 (r25) against release 1.3.1 (r31)
   :header-rows: 1

   * - Figure
     - Base r25
     - Base r31
     - r1 r25
     - r1 r31
     - r2 r25
     - r2 r31
   * - clock wire above the leaves outside M5 to M7, beyond pin access
       (own clock report)
     - 0.1 um on 1 net
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - clock wire above the leaves on M4 / M5 / M6 / M7, um (M4 all pin
       access in r31)
     - 20.5 / 1,634.4 / 4,607.8 / 2,639.7
     - 20.4 / 1,634.9 / 4,607.9 / 2,639.9
     - not recorded
     - 20.4 / 1,634.9 / 4,607.9 / 2,639.9
     - 20.4 / 1,634.9 / 4,607.8 / 2,639.8
     - 20.4 / 1,634.9 / 4,607.9 / 2,639.9
   * - setup at SS / FF, ps
     - +43.7 / +405.9
     - +43.7 / +405.5
     - +44.0 / not recorded
     - +44.0 / +406.0
     - +44.0 / +405.9
     - +44.0 / +405.9
   * - hold at FF / SS, ps
     - +10.8 / +28.0
     - +10.8 / +28.0
     - +10.9 / +28.1
     - +10.8 / +27.3
     - +11.5 / +28.1
     - +11.5 / +27.3
   * - insertion delay (own clock report), most / mean, ps
     - 269 / 249
     - 269 / 249
     - 270 / not recorded
     - 269 / 249
     - 270 / 249
     - 269 / 249
   * - power on the workload, mW
     - 25.449
     - 25.449
     - 25.450
     - 25.450
     - 25.451
     - 25.451
   * - cell area, um2
     - 9,189.4
     - 9,189.4
     - 9,195.1
     - 9,195.1
     - 9,195.1
     - 9,195.1
   * - static IR drop, VDD
     - 1.01%
     - 1.01%
     - 1.01%
     - 1.01%
     - 1.01%
     - 1.01%

The r25 figures are those of records r25, r27 and r28; r25's build is gone,
so the figures that no record kept are marked. Release 1.3.1 changes the
clock trunk's routing only: the base's 0.1 um of M4 away from any pin is
gone, and no other figure moved by more than 0.8 ps. The r31 figures of the
base and revision 2 equal those of r28 to the digits above.

Revision 2 passed ``frozen`` 7 of 7 against revision 1 (base layers, ports,
pins, pin order, outline, placement and clock tree); the own floorplan
check counted 27 of 503 spares used against at most 32. Revision 1 passed 7
of 7 against the base, with 42 cells added and none moved.

The 900 MHz grade against the base
==================================

Both from this run: the grade is a full layout of revision 2's RTL at
1.111 ns (section 900 MHz grade of the specification, trial record r30),
the base the 800 MHz layout of release 1.3.1.

.. list-table:: Grade (1.111 ns) against base (1.25 ns), run r31
   :header-rows: 1

   * - Figure
     - Base
     - Grade
   * - setup at SS / FF, ps
     - +43.7 / +405.5
     - +37.5 / +351.1
   * - hold at FF / SS, ps
     - +10.8 / +28.0
     - +10.5 / +21.5
   * - worst setup path at SS
     - ``fetch_done_tid_q[1]`` to ``u_thread_select.fetch_valid[1]``
     - ``u_share.pick_1[3]`` to ``u_share.pool_2[1][1]``
   * - worst hold path at FF
     - ``spare_1_3_flop/QN`` to ``u_share.room_q[2][2][0]`` (scan in)
     - ``spare_0_5_flop/QN`` to ``u_share.over_1[3][3][2]`` (scan in)
   * - worst hold path at SS
     - ``fetch_done_tid[0]`` to ``fetch_done_tid_q[0]``
     - ``scan_in[6]`` to a scan input of ``u_uop_queue``'s rows
   * - shift mode setup at SS, ps
     - +228.5
     - +235.0
   * - cells at synthesis / after layout
     - 56,888 / 66,672
     - 56,534 / 66,053
   * - flavours after layout (own cell report), cells
     - LVT 30.7%, RVT 69.1%, SLVT 0.2%
     - LVT 26.8%, RVT 67.0%, SLVT 6.2%
   * - SLVT at synthesis
     - 4.7%
     - 6.7%
   * - insertion delay (own clock report), least / mean / most, ps
     - 231.6 / 248.9 / 269.3
     - 239.7 / 256.2 / 273.7
   * - clock skew / port register skew at SS (sign-off), ps
     - 36.0 / 14.0
     - 32.5 / 14.9
   * - clock transition at TT, worst (sign-off), ps
     - 30.2
     - 34.8
   * - power on the workload, mW
     - 25.449
     - 27.084
   * - of which banks / clock / registers / logic / leakage, mW
     - 12.197 / 2.761 / 4.451 / 6.041 / 0.038
     - 12.302 / 3.098 / 4.953 / 6.732 / 0.081
   * - leakage of the cells at SS 100 C, banks aside (``scripts/leakage_ss.tcl``), mW
     - 0.331
     - 0.559
   * - cell area, um2
     - 9,189.4
     - 9,144.2
   * - static IR drop, VDD / VSS
     - 1.01% / 0.90%
     - 1.03% / 1.05%
   * - hold cells (own cell report)
     - 691
     - 901
   * - spare groups, cells (own floorplan check)
     - 50, 553
     - 48, 530
   * - DRC markers judged / in stock rules (45 windows)
     - 0 / 39,621
     - 0 / 42,655

Cells by class after layout (own cell report), cells and flavours:

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Grade
   * - resized logic
     - 33,139; LVT 12%, RVT 88%
     - 33,852; LVT 10%, RVT 84%, SLVT 6%
   * - flops
     - 8,521; LVT 12%, RVT 88%
     - 8,533; LVT 14%, RVT 86%
   * - other logic
     - 9,650; LVT 99%, SLVT 1%
     - 8,706; LVT 91%, SLVT 9%
   * - repair buffers
     - 5,431; LVT 36%, RVT 64%
     - 5,151; LVT 31%, RVT 55%, SLVT 14%
   * - QN inverters
     - 4,332
     - 4,297
   * - tree buffers
     - 1,091
     - 1,120
   * - clock gates
     - 378
     - 378
   * - rebuilt logic
     - 935; LVT 73%, RVT 27%
     - 622; LVT 34%, RVT 29%, SLVT 38%
   * - port buffers
     - 1,102
     - 1,103
   * - hold cells
     - 691, RVT
     - 901, RVT
   * - taps, spares, ties, scan hop buffers
     - 3,610, 553, 641, 208
     - 3,610, 530, 640, 220

The power figures are at TT, the sign-off's power corner, where the grade's
cells leak 0.081 mW against the base's 0.038. At SS and 100 C,
``scripts/leakage_ss.tcl`` on the two final DEFs of this build (run after
the sign-off; the script is committed with this figure) gives 0.331 mW for the base's cells
and 0.559 mW for the grade's, 0.228 mW more for its 4,074 SLVT cells; the
specification's estimate of 0.59 mW was for all 8,112 candidate swaps. The rows of power by group are the sign-off's own split
(macro, clock, sequential, combinational) and its leakage total. The
grade's clock power is 12% above the base's, close to the ratio of the
frequencies. Its ``rtl`` check passed with the note that one of 27,347
compare points (``u_share.pool_2[2][3]``) rests on 20,000 random cycles
rather than a proof; the base's run has no such note.

Mutants
=======

The mutant check's ``tool:`` rows were tried again with ``signoff`` 1.6d.
All four runs drew the same 30 mutants and left the same five survivors
(4, 8, 16, 24 and 29): 25 of 30, 26 needed. Each survivor's proof still
runs under a fixed CPU limit of 20 s and leaves an empty log, so the cause
of the rows stands. Of the control draw, all four caught 19 of 20
(survivor 95). Mutant 92 was set aside in all four, by the check's rule for
changes that touch only a RAM's idle pins, unused reads, the order of words
or scan mode, "without proof"; the project's pick clock check
(``scripts/gate_check``) gave 0 idle edges over 15,782 idle cycles on each
configuration and failed on mutant 92's bad input as it must.

Own checks
==========

All passed on all four configurations, and the 14 bad inputs failed as
they must: scan shift (8,568 flops in the base, 8,576 in the revisions,
8,577 in the grade, 16 chains, 0 faults), capture at the reset values, no
unknown after reset on the RTL and each netlist, the pick clock check, the
clock report (no clock wire outside M5 to M7 beyond pin access, insertion
at most 274 ps), the cell report (SLVT at most 6.2%, hold cells at most
901), and the floorplan, chain and spare checks. The spare reach on the
base: nearest 28.2 to 30.4 um, fourth-nearest 39.0 (NOR2, 100 spares) and
53.9 to 56.1 um; on the grade 35.9 to 37.7 um and 43.6 to 59.5 um.

Not run: the mutant analyses to a verdict (the tool rows), and nothing
judged crosstalk.
