=====================================================
r06: banks in the pad gaps, M9 on the bump map
=====================================================

Commit 1e8f4b9, built from its checkout with ``make views`` (build
``grid_b``) on the unchanged synthesized netlist of ebcbaf8. The sign-off
run was ``signoff run -j 4 --only power,ir,grid,routing,drc,slack`` with a
copy of the configuration pointing at that build and its feed points (run
``grid_gaps``). This grid is the one adopted.

What changed
============

r05 showed that the logic is well fed once M8 is a real lateral layer, and
that what is left is the banks: their M9 straps lie under no pad, and the
core's M8 cannot reach them over the bank and its halo. We moved the banks
to the bumps instead of bringing more metal to the banks.

* Floorplan. Each bank pair is centred on a VSS bump column (x = 50 and 100
  um) with a 16.64 um channel, so each bank stands in the 9 um gap between a
  VDD and a VSS pad column (specification, Floorplan).
* M9. The straps keep their 1.6 um width and move to a 5.6 um pitch for
  each rail, with a VSS strap at x = 75 um, the middle of the bank rows. Each
  bank then has a VDD and a VSS strap over the two ends of its pins, each
  lying 0.2 to 0.8 um under the pad of its rail, and one more strap of each
  rail over its inner part.
* Feed. A strap that lies partly under a pad is now fed by that bump, at the
  pad's middle and both ends as before. The integration notes state the
  rule. VDD has 80 feed points and VSS 104 (64 and 80 before).
* M8 stays as in r05.

Result
======

::

    PASS  ir           2 of 2 items passed, 3140 s
            note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 104 points of power.sources

From ``ir/VDD.log`` and ``ir/VSS.log``: VDD 1.02% (7.15 mV at
``u_uop_queue.u_bank_1``), VSS 0.96% (6.75 mV at ``output11873``, an output
buffer at x = 57.1, y = 2.7 um). Power was 26.4 mW. Grid passed 7 of 7,
routing 6 of 6 (542,384 um of signal wire against 563,371 in r04), slack 42
of 42 and DRC 3 of 3 with no judged marker on its 45 windows. The run took
58 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (ebcbaf8)
     - r05 (db8a332)
     - r06 (1e8f4b9)
   * - Drop, VDD
     - 4.29%, 30.0 mV
     - 3.16%, 22.1 mV
     - 1.02%, 7.15 mV
   * - Drop, VSS
     - 3.13%, 21.9 mV
     - 1.84%, 12.9 mV
     - 0.96%, 6.75 mV
   * - Worst bank (VDD, VSS)
     - 30.0, 21.9 mV
     - 22.1, 12.9 mV
     - 7.1, 6.4 mV
   * - Best bank (VDD, VSS)
     - 3.9, 3.7 mV
     - 3.8, 3.7 mV
     - 5.4, 5.3 mV
   * - Worst cell (VDD, VSS)
     - 15.1, 15.3 mV
     - 5.5, 8.0 mV
     - 5.0, 6.7 mV
   * - Global route over the adjusted capacity
     - 1,088 tracks on 939 edges
     - 1,088 tracks on 939 edges
     - 690 tracks on 621 edges
   * - Flow timing, func SS setup and FF hold
     - +32.3, +9.5 ps
     - +31.7, +9.5 ps
     - +42.1, +9.7 ps
   * - Sign-off slack, func SS setup and FF hold
     - +43.3, +10.8 ps
     - not run
     - +51.8, +10.9 ps
   * - DRC, judged and stock markers
     - 0 and 31,909
     - 0 and 35,255
     - 0 and 33,733

All eight banks now lie between 5.3 and 7.1 mV on both rails, where r04
spread them from 3.7 to 30 mV. The queue banks sit about 1 mV above the ROB
banks on both rails.

Where the drop is
=================

The largest currents of ``ir/VDD.current.csv``, at the worst bank:

::

    M9     1120 uA  (66.60, 115.35) - (66.60, 116.95)   fed strap at the bank's east end, below the pad's feed at y = 117
    M4      110 uA  (62.50, 117.41) - (66.19, 117.41)   stripe middle to the stack under the fed strap
    M4-M5   110 uA  (66.19, 117.41)                     one-cut stack
    M8      218 uA  (61.63, 124.61) - (65.86, 124.61)   top strap, above the halo

Of the 2.24 mA of ``u_uop_queue.u_bank_1`` on VDD, 1.56 mA come down the
stacks under the fed strap at its end and 0.68 mA under the strap over its
middle (on VSS 1.69 and 0.55 mA). The fed strap takes the larger share in
spite of the 3.7 um of M4 between it and the middle of each stripe, where the
solver draws the bank's current. So the stacks and that M4 take about 5.6
mV, more than the 3.5 mV of the budget, and the M9 path about 1.5 mV, less
than its 3.4 mV. The sum, 7.1 mV, is what the budget gave for a bank.

The worst VSS point is a cell, not a bank: a group of output buffers at the
south end of the channel between ROB banks 0 and 1, in the first row, where
the row ends at the halo of bank 1. They lie at 6.6 to 6.75 mV.

Congestion and timing
=====================

The moves took 398 tracks off the global route's overflow beside the stacks
(1,088 to 690). The M9 pitch rose from 5.44 to 5.6 um, so there are about 3%
fewer rail stacks, and the banks' channels widened from 14 to 16.64 um.
Detailed routing closed with 0 violations and the ECO with 0 antenna faults.
The flow's final timing in the functional mode is +42.1 ps setup at SS and
+9.7 ps hold at FF. Sign-off's slack check passed in both modes at SS, TT
and FF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS, aged
     - +51.8
     - +27.8
   * - func TT
     - +370.9
     - +16.1
   * - func FF
     - +421.4
     - +10.9
   * - shift SS
     - +1,115.3
     - +27.8
   * - shift FF
     - +1,182.9
     - +10.9

The worst setup path is the one of r04, ``u_rob.drain_wait_q[0]`` to
``u_rob.rows_free_q[4]``.

DRC markers in the classes that stock blocks also break went from 31,909 to
33,733. M8.S.6 rose from 623 to 4,770 at the ends of the new M8 straps, and
M8.S.8 fell from 1,253 to 245. Three classes that r04's windows did not
show (GATE.ACTIVE.S.4, LIG.SDT.S.8 and V1.S.4, seven markers) lie in cells
and their pin vias at x = 63 to 87 um, y = 43 to 64 um, off the rails.

.. image:: r06_ir_drop.png

The picture is drawn by ``scripts/ir_drop_map.py`` from this run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, as in r05.

Not run: LVS, the clock, electrical and constraint checks, and the
function checks. The project's floorplan check on the placed design passed
21 of 21 (channels 16.64 um, 0 cells in a halo).
