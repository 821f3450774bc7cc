===============================================
r07: bump map with the thin M8 of r04
===============================================

Commit 1e8f4b9 with the M8 settings of ebcbaf8 put back (64 nm straps every
5.94 um for each rail, plus the second set over the macro bands), built
with ``make views`` (build ``grid_c``) on the unchanged netlist. The sign-off
run was ``signoff run -j 4 --only power,ir,grid,routing,drc`` (run
``grid_thin``). Not adopted.

Why
===

r06 changed three things at once, and the floorplan with the M9 bump map
did most of the work. This run asks whether the M8 of r05 is still needed
once every bank has fed straps, since the thin M8 of r04 had already passed
DRC in a full run and has far fewer M8 to M9 vias. The drop budget of the
specification (Power and IR drop) says it is needed for the logic between
the pad columns: with 37 ohm per square instead of 1.7, the lateral path of
a cell midway between two columns of its rail grows from about 1 mV to
several.

Result
======

::

    PASS  ir           2 of 2 items passed, 1484 s
            note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 104 points of power.sources

From ``ir/VDD.log`` and ``ir/VSS.log``: VDD 1.32% (9.3 mV at
``output11862``, x = 52.7, y = 2.4 um), VSS 1.92% (13.4 mV at
``hold17559``, x = 72.5, y = 118.3 um). Power was 26.3 mW. Grid passed 7 of
7, routing 6 of 6 and DRC 3 of 3 with no judged marker. The run took 28
minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (128 nm M8 in every gap)
     - r07 (64 nm M8 every 5.94 um)
   * - Drop, VDD
     - 1.02%, 7.15 mV at ``u_uop_queue.u_bank_1``
     - 1.32%, 9.3 mV at ``output11862``
   * - Drop, VSS
     - 0.96%, 6.75 mV at ``output11873``
     - 1.92%, 13.4 mV at ``hold17559``
   * - Worst bank (VDD, VSS)
     - 7.1, 6.4 mV
     - 8.1, 7.3 mV
   * - Worst cell (VDD, VSS)
     - 5.0, 6.7 mV
     - 9.3, 13.4 mV
   * - Global route over the adjusted capacity
     - 690 tracks on 621 edges
     - 690 tracks on 621 edges
   * - Flow timing, func SS setup and FF hold
     - +42.1, +9.7 ps
     - +43.6, +9.6 ps
   * - DRC, judged and stock markers
     - 0 and 33,733
     - 0 and 30,484

Both rails pass, but the worst points are now cells, and VSS keeps only
0.6 mV to the limit. The hot spot is the logic between the two pairs of the
queue band (x = 67 to 83 um, y = 100 to 124 um), which lies under a VDD
pad column. Its VSS straps are fed by no pad, the banks and their halos cut
the M8 on both sides of it, and the thin M8 below the band brings little
current up to it. The largest VSS currents of ``ir/VSS.current.csv`` are on
the fed straps at the bank ends (919 uA on M9 at x = 58.7 um in the south
band) and on the thin M8 straps below the queue band (about 136 uA each).

The banks themselves lie only about 1 mV above r06 (6.4 to 8.1 mV), so the
placement in the pad gaps and the bump map carry the banks, and the M8 of
r05 carries the logic between the pad columns, as the budget expected. We
keep the 128 nm M8. It costs no signal track, since M8 carries no signal,
and its DRC passed in r05 and r06; the thin M8 would leave the block with
less than 1 mV of margin on VSS.

.. image:: r07_ir_drop.png

The picture is drawn by ``scripts/ir_drop_map.py`` from this run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, as in r05.

Not run: the timing checks of sign-off and LVS.
