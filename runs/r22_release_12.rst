======================================================================
r22: release 1.2 sign-off, the recovered base and revision 1 on it
======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
84b3fef beside the locked limits, with an empty build folder. The make
built the base with the flow of section Release 1.2 of the specification,
the patched copy and its synthesis, the ECO of revision 1 on the new base's
routed database, the views of both databases and the own checks of both,
and ran the sign-off command on each configuration. The layout, views and
own checks took about 20 minutes, and the two sign-off runs 50 and
38 minutes. The verdicts::

    SIGNOFF OPEN khella_du (not signed off): 27 passed; open: mutants, goals;
    not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r1 (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record

In both configurations every check passed but ``mutants`` and ``goals``.
The mutant check drew the same 30 mutants and left the same five survivors
as in r16 and r18, so its ``tool:`` rows stand. ``goals`` passed the power
goal and failed the cell area goal, whose rows in ``signoff/pending`` give
the best figure and its cause (record r21). ``rebuilt`` found the committed
views under ``views/`` and ``views/r1/`` equal to the rebuilt ones, and in
the ECO configuration ``frozen`` passed 7 of 7 against the new base's final
DEF and ``equiv`` and ``rtl`` proved the ECO netlist equal to the patched
RTL's synthesis and to the patched RTL. The report's lines are in
``r22/signoff_summary_base.txt`` and ``r22/signoff_summary_r1.txt``, and
both configurations' figures went to ``signoff.csv``.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (1.0.1)
     - r22 base (1.2)
     - r18 ECO (1.1)
     - r22 ECO (1.2, revision 1)
   * - power on the workload (mW)
     - 26.60
     - 25.24
     - 26.60
     - 25.24
   * - macro (banks)
     - 12.18
     - 12.20
     - 12.18
     - 12.20
   * - sequential
     - 4.50
     - 4.37
     - 4.50
     - 4.37
   * - combinational
     - 7.12
     - 6.06
     - 7.12
     - 6.06
   * - clock
     - 2.80
     - 2.61
     - 2.80
     - 2.61
   * - internal
     - 7.63
     - 6.74
     - 7.63
     - 6.74
   * - switching
     - 6.88
     - 6.47
     - 6.88
     - 6.47
   * - leakage
     - 0.096
     - 0.033
     - 0.096
     - 0.034
   * - cell area (um2)
     - 9,281.0
     - 9,095.7
     - 9,286.7
     - 9,101.4
   * - cells after layout
     - 69,427
     - 65,762
     - 69,468
     - 65,803
   * - hold cells (own cell report)
     - 3,484
     - 731
     - 3,484
     - 731
   * - setup, func SS aged (ps)
     - +61.9
     - +47.6
     - +61.9
     - +47.6
   * - hold, func FF (ps)
     - +11.0
     - +11.1
     - +10.1
     - +10.4
   * - hold, func SS (ps)
     - +30.0
     - +25.9
     - +28.5
     - +25.9
   * - setup, shift SS (ps)
     - +348.7
     - +295.3
     - +348.8
     - +294.9
   * - insertion delay at SS, own clock report (ps)
     - 283 (mean 267)
     - 275 (mean 251)
     - 283 (mean 267)
     - 275 (mean 251)
   * - static drop, worst rail
     - 1.01% (7.06 mV)
     - 1.01% (7.07 mV)
     - 1.01% (7.06 mV)
     - 1.01% (7.07 mV)
   * - wire length (um)
     - 556,756
     - 543,520
     - 557,464
     - 544,448

Cells by class on the base, from the own cell report (r16's from record
r20). Resized logic counts every synthesized cell whose master changed, so
a swap from LVT to RVT of the same size counts there too.

.. list-table::
   :header-rows: 1

   * - Class
     - r16 cells
     - r16 um2
     - r22 cells
     - r22 um2
     - r22 RVT share
   * - synthesized logic (other, resized, rebuilt)
     - 42,629
     - 4,738.4
     - 43,568
     - 4,857.3
     - 72%
   * - flops
     - 8,521
     - 3,134.7
     - 8,521
     - 3,158.1
     - 91%
   * - repair buffers
     - 7,800
     - 589.9
     - 5,434
     - 476.7
     - 66%
   * - QN inverters
     - 3,921
     - 180.3
     - 4,321
     - 200.2
     - 89%
   * - tree buffers
     - 819
     - 113.6
     - 892
     - 123.3
     - 0%
   * - port buffers
     - 1,081
     - 83.2
     - 1,099
     - 82.2
     - 100%
   * - hold cells
     - 3,484
     - 297.0
     - 731
     - 52.4
     - 100%
   * - clock gates, tie cells, chain hop buffers
     - 1,172
     - 143.9
     - 1,196
     - 145.6
     - 0%

What each measure spent
=======================

Setup at SS fell from +61.9 to +47.6 ps. Power recovery spent it: it
stops 20 ps above the flow's margin of 10 ps, and the flow reads about 15
ps less than sign-off on the routed design (+32.4 ps against +47.6 ps).
Hold at FF is +11.1 ps (+11.0 ps in r16) and hold at SS fell by 4.1 ps, because hold
repair now adds cells only below its margins (H2). The shift mode's setup
fell by 53 ps and still has +295 ps. Insertion delay came down by 8 ps and
the mean arrival by 16 ps, with 73 more tree cells: the tree is built on a
placement with fewer buffers. The static drop is unchanged, since the
banks' fixed 12 mW dominates it.

Not done
========

The area goal of 8,631.3 um2 was missed after five trial layouts (record
r21). The ECO added 42 cells, moved no base cell, removed the tie cell of
``core_read_data`` bit 12 and routed 82 nets again, and needed no change to
find its objects on the new base. Its legalizer put eight of the new cells
up to 31.7 um from their targets (9.4 um on release 1.0.1), and their paths
were timed only as part of the whole run. Crosstalk was not examined.
