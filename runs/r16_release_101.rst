=====================================================
r16: release 1.0.1 sign-off, clean build of 4011cf8
=====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
4011cf8 beside the locked limits, with an empty build folder. That commit
adds to release 1.0 the fanout limit of 32 on data nets in both mode SDCs
(so synthesis and repair split the wider nets), the SDC views for each mode
at SS and at FF, the model comparison over clock transition, and the scan
capture with both resets asserted. The layout, the views and the project's
own checks took about 20 minutes. The sign-off command was stopped once by
mistake 33 minutes in, with gatesim passed, and was run again on the same
build (``signoff run signoff/khella_du.toml -j 8 --record``), which took 46
minutes. The verdict::

    SIGNOFF OPEN khella_du (not signed off): 28 passed; open: mutants;
    not applicable: frozen, antenna, levels, faults, record

The lock check compared the project with the locked limits and RTL and
passed. Every other check passed but ``mutants``, whose row in
``signoff/pending`` names the survivors and the check's limits (record r14).
The report's lines are in ``r16/signoff_summary.txt``, and the run's figures
went to ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS, aged
     - +61.9
     - +30.0
   * - func TT
     - +350.3
     - +16.6
   * - func FF
     - +410.1
     - +11.0
   * - shift SS
     - +348.7
     - +30.0
   * - shift TT
     - +602.7
     - +16.6
   * - shift FF
     - +743.0
     - +11.0

The electrical check now judges fanout, since the SDC sets a limit: the
worst data net has 32 loads against 32 in every mode and corner
(``rebuffer5967/Y``). The clean build of 67f3e3d had 31 data nets above 32
loads and nine above 48, the widest with 64. Clock arrival at the registers
is 248 ps at SS, skew 32.7 ps, port register skew 16.1 ps (limit 62.5 ps)
and clock slew 38.9 ps. The own clock report gives an insertion delay of 283
ps (mean 267 ps) against 350 ps, with no clock wire outside M5 to M7. The
static drop is 1.01% on VDD (7.06 mV) and 0.90% on VSS (6.31 mV), both at
``u_uop_queue.u_bank_1``. Power on the workload is 26.6 mW, 12.2 mW of it
the banks.

The own checks ran in the same ``make signoff``: floorplan and chain order
0 failed on the placed and reordered DEFs, scan shift 8,515 flops in 16
chains with 0 faults, the scan capture 6,656 flops at their reset values
with 0 mismatches, no unknown after reset on the RTL and the synthesized
netlist, SLVT 4.7% at synthesis and 0.1% after layout, the SDC views equal
to the grade at their corners, the model within 0.3 ps of the block in 78
entries, and each of the nine checks failed on its bad input.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (f1ae577, release 1.0)
     - r16 (4011cf8, release 1.0.1)
   * - Cells at synthesis
     - 56,338
     - 56,888
   * - Cells after layout
     - 68,863
     - 69,427
   * - Cell area
     - 9,246 um2
     - 9,281 um2
   * - Largest data fanout
     - 64 (not judged)
     - 32 (limit 32)
   * - Setup, func SS
     - +65.1 ps
     - +61.9 ps
   * - Hold, FF
     - +10.9 ps
     - +11.0 ps
   * - Shift setup, SS
     - +424.9 ps
     - +348.7 ps
   * - Insertion delay (own report)
     - 262 ps
     - 283 ps
   * - Drop, VDD and VSS
     - 1.02% and 0.91%
     - 1.01% and 0.90%
   * - Wire length
     - 562,532 um
     - 556,756 um
   * - Power
     - 26.4 mW
     - 26.6 mW

The fanout limit added 550 cells at synthesis and 564 after layout. Shift
setup is the path from ``rst_n`` through the test-mode bypass to a register,
bounded at one core period (here ``rst_n`` to ``u_dispatch.ren_uop[28]``),
and it fell by 76 ps. The insertion delay rose by 21 ps. The likely cause of
both is a deeper buffer tree under the limit of 32 loads, which was not
traced path by path. Both stay well within their limits.

Not run here: the release bars (run r17 on this build) and the ECO of
revision 1, which the later release 1.1 builds on this base.
