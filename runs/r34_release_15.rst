========================================================================
r34: sign-off of release 1.5, all five configurations
========================================================================

Commit 3f332fd, in a fresh clone on the build machine of record r33 (15
cores, 47 GB, with 40 GB of swap files, and 24 GB more added while the
runs went), with an empty build folder. The steps, all at the make's
default of 8 threads and from this one commit:

* ``make -j2 views tall-views g900-views eco eco-views eco2 eco2-views``.
  Two of these targets ran the GDS merge of revision 2 at once in their own
  sub-makes, and one of them stopped when the other had already renamed the
  shared temporary file. The GDS that remained has the size of the earlier
  build's (build of record r33's machine, same stages) and differs from it
  in 1,530 bytes, as the GDS of the base and of the derivative do, which
  are the dates that the merge writes into each cell. Sign-off's DRC and
  LVS read it and passed. The view targets should not be given to one make
  with ``-j``.
* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5 SIGNOFF_THREADS=3``.
  It built the views of revision 2 that the stopped sub-make had left, then
  ran the five sign-off runs side by side at 3 threads each (``signoff``
  1.6d) and, beside them, the project's own checks on all five
  configurations, the 16 bad inputs and ``make leakage``. The machine used
  all of its memory and up to 31 GB of swap, and no process was killed.

An earlier start of these steps at commit 72414ce was stopped after three
minutes, before any sign-off run, because the derivative's mutant row was
not yet in ``signoff/pending``; the clone and its build folder were removed
and the steps above started again.

Nothing in the clone changed before or during the runs except
``runs/signoff.csv``, which the runs wrote. The views that the build wrote
(LEF and Liberty of all five configurations) are byte for byte the
committed ones, those of the four older configurations from release 1.3.1
and 1.4 and those of the derivative from record r33's build, and
``rebuilt`` passed in all five runs.

The verdicts::

    SIGNOFF OPEN khella_du (not signed off): 27 passed; open: mutants, goals;
    not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r1 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r2 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_g900 (not signed off): 29 passed; open: mutants;
    not applicable: antenna, levels, faults, record
    SIGNOFF OPEN khella_du_tall (not signed off): 29 passed; open: mutants;
    not applicable: antenna, levels, faults, record

``make signoff`` ended with status 0, the own checks having passed. The
sign-off runs took 153 (base), 162 (revision 1), 160 (revision 2), 201
(the grade) and 156 minutes (the derivative), about 60% longer than in
r31, with five runs and the own checks sharing the machine. What stays open is on ``signoff/pending``: the mutant check's ``tool:`` rows in
every configuration, and the power and cell area goals of release 1.2 in
the three 800 MHz configurations of the old outline. The derivative meets
its own goals (24.841 mW against at most 25.96, 9,064.5 um2 against at most
9,373). The check lines are in ``r34/signoff_summary_base.txt``,
``_r1.txt``, ``_r2.txt``, ``_g900.txt`` and ``_tall.txt``, written by
``scripts/signoff_summary`` from each run's report; the figures are in
``signoff.csv``.

The four older configurations
=============================

The base, revisions 1 and 2 and the grade were built byte for byte as in
run r31 (same DEF, SPEF, abstract and model), and their sign-off figures
equal r31's: base setup +43.7 ps at SS and +405.5 ps at FF, hold +10.8 ps
at FF and +28.0 ps at SS, 25.449 mW, 9,189.4 um2, drop 1.01% on VDD and
0.90% on VSS; revisions 1 and 2 setup +44.0 ps, 25.450 and 25.451 mW,
9,195.1 um2. The mutant check drew the same 30 mutants and caught the same
25 in every configuration. Its control draw differs from r31 in revisions 1
and 2, the grade and the derivative: there it kept control mutant 92 as a
survivor (18 of 20, 14 needed) where r31 set it aside by its rule without
proof (19 of 20), while on the base it set 92 aside again. The grade's
``rtl`` check passed again with the note that one of its 27,347 compare
points (``u_share.pool_2[2][3]``) rests on 20,000 random cycles rather
than a proof. The derivative's ``rtl`` check gave no such note, and its
``equiv`` and ``rtl`` checks both passed with only the notes of the base
(outputs of the scan chains not compared, scan inputs held at 0). The project's pick clock
check holds the rule that 92 breaks (0 idle edges on each configuration,
15,782 of 15,782 on its bad input).

The derivative against the base
===============================

.. list-table:: Base of release 1.3.1 against the derivative, both from this run
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
   * - die, width by height, um
     - 163.35 by 126.90
     - 126.90 by 163.35
   * - setup at SS / FF, functional mode, ps
     - +43.7 / +405.5
     - +47.8 / +417.6
   * - hold at FF / SS, functional mode, ps
     - +10.8 / +28.0
     - +10.6 / +25.1
   * - worst setup path at SS
     - ``fetch_done_tid_q[1]`` to ``u_thread_select.fetch_valid[1]``
     - ``fetch_done_count_q[0]`` to ``u_thread_select.fetch_valid[1]``
   * - worst hold path at FF
     - ``spare_1_3_flop`` to ``u_share.room_q[2][2][0]`` (scan hop)
     - ``spare_2_3_flop`` to ``u_retire.ret_event_fp_free[1]`` (scan hop)
   * - scan shift at SS, setup, ps
     - +228.5
     - +245.1
   * - cells after layout (own cell report)
     - 66,672: LVT 30.7%, RVT 69.1%, SLVT 0.2%
     - 65,311: LVT 30.1%, RVT 69.6%, SLVT 0.3%
   * - cell area, um2 (sign-off)
     - 9,189.4
     - 9,064.5
   * - of which flops / resized logic / other logic, um2
     - 3,161.9 / 3,683.4 / 1,098.6
     - 3,161.3 / 3,581.9 / 1,238.1
   * - of which repair buffers / tree buffers / port buffers, um2
     - 471.1 / 130.3 / 82.7
     - 405.1 / 100.3 / 82.2
   * - hold cells (own cell report)
     - 691 (52.7 um2)
     - 612 (49.9 um2)
   * - spare groups, cells (own floorplan check)
     - 50, 553
     - 49, 543
   * - insertion delay of ``clk`` at SS, min / mean / max, ps (own clock
       report)
     - 231.6 / 248.9 / 269.3
     - 216.3 / 235.8 / 253.8
   * - clock skew at the port registers, SS, ps (sign-off)
     - 14.0
     - 17.2
   * - clock wire above the leaves on M5 / M6 / M7, um
     - 1,634.9 / 4,607.9 / 2,639.9
     - 1,962.3 / 2,806.7 / 2,592.6
   * - power on the workload, mW
     - 25.449
     - 24.841
   * - of which banks / clock / registers / logic / leakage, mW
     - 12.197 / 2.761 / 4.451 / 6.041 / 0.038
     - 12.141 / 2.647 / 4.474 / 5.579 / 0.036
   * - leakage of the cells at SS 100 C (``make leakage``), mW
     - 0.331
     - 0.317
   * - static IR drop, VDD / VSS
     - 1.01% / 0.90%, both at queue bank 1
     - 1.13% at queue bank 1 / 1.47% at an east port buffer
   * - routed wire, um (sign-off)
     - 546,562
     - 516,699
   * - of which M2 / M3 / M4 / M5 / M6 / M7, um
     - 81,334 / 136,534 / 116,461 / 92,601 / 72,827 / 46,806
     - 76,473 / 136,968 / 105,201 / 92,197 / 58,293 / 47,567
   * - pins and mean pitch, north (own floorplan check)
     - 309 on 163.35 um, 0.145 um
     - 309 on 126.90 um, 0.195 um
   * - east
     - 374 on 126.90 um, 0.253 um
     - 374 on 163.35 um, 0.346 um
   * - south
     - 326 on 163.35 um, 0.398 um
     - 326 on 126.90 um, 0.254 um
   * - west
     - 113 on 126.90 um, 1.060 um
     - 113 on 163.35 um, 1.244 um
   * - DRC, LVS (sign-off)
     - 0 judged markers (45 windows), 7 of 7
     - 0 judged markers (45 windows), 7 of 7

The mean pitch is the span of an edge's pins over their count less one,
so it shows how the pin placer grouped each interface, not the edge's
room. The derivative's pins keep 12 um from the corners, and the placer
spread the north and south interfaces over 60 and 83 um of their 126.90
um edges. The derivative's layout picture is ``khella_du_tall_layout.png``
beside this record. Its DRC marked 37,716 places in 15 rules that stock
blocks break too, against 39,621 in 14 rules on the base, so one more rule
of that kind has markers here; neither is judged.

The narrower die made the horizontal clock trunk and the M4 and M6 wiring
shorter, and the workload's power fell by 0.6 mW, most of it in logic
(0.46 mW) and the clock (0.11 mW). The taller die made no path critical:
the worst paths are the thread selector's in both. Record r33 gives the
causes and the paths class by class.

Not run: crosstalk, which no check judges, and DRC on windows beyond the
45 that each run drew.

Spare share
===========

The floorplan check did not yet judge the spares' share of the cell area,
which the cell report gave only as a figure. After r34 it gained a ``spare
share`` check against 1.5% (commit 5be3b2f), which ran by hand on
r34's final layouts: 62.3 of 9,189.4 um2 on the base (0.68%), 59.5 of
9,144.2 um2 on the grade (0.65%) and 61.5 of 9,064.5 um2 on the
derivative (0.68%), all passing, with the same cell area as sign-off's.
Its bad input, ``tests/cases/check_floorplan/three_groups.def``, fails it
at 38.65%. The revisions use the base's spares and were not run.
