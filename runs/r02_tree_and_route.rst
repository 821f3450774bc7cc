==========================================
r02: clock tree, routing and the ECO stage
==========================================

These runs brought the stages after placement up on the RTL of 6bf76a1 at
``PREGS`` = 192, in side build folders while the stage scripts were being
written. The scripts as they stood at the end are those of commits e899d1e
and 759a1aa. Figures are the flow's own, at both corners in one session,
unless a line says sign-off.

Port budgets after the tree
===========================

The first report of the tree stage showed 238 ps of hold violation on the
inputs. The SDC had been read before ``clock_tree_built`` was set, so the
input and output delays had no reference pin and counted from the ideal
clock. Every stage from the tree on now reads the SDC again once the flag is
set. The same report then read +10.0 ps of hold after repair.

Scan-enable slew
================

The first sign-off try of the routed design failed electrical at SS::

    electrical FAIL 9/13: slew at SS 283 pins over 150 ps, worst rebuffer77/A 241 ps

All of them were on the ``scan_en`` buffer tree. Design-rule repair had run
only under the functional SDC, where ``scan_en`` is held at 0 by case
analysis, so that tree was never repaired, while sign-off checks slew in
every mode. Repair now runs again with the test pins free after the tree,
after global route and in the ECO stage. The worst slew became 129 ps and
electrical passed 13 of 13.

Clock nets into clock gates
===========================

The project's clock report found 302 um of clock wire below M5 on 49 nets
above the leaf buffers. The router's clock layer range covers only nets that
reach no clock pin, and the ICG's ``CLK`` is a clock pin, so every net from
a leaf buffer into a clock gate was routed as a signal on M2 to M4. The
global-route stage now lists those nets and a router hook holds them to M5
to M7.

.. list-table::
   :header-rows: 1

   * - Clock report
     - Outside M5 to M7
     - Insertion delay (SS, aged)
   * - before the hook
     - 302 um on 49 nets
     - 271 ps
   * - with the hook
     - 0 um
     - 272 ps

Congestion
==========

Global route at a 0.25 capacity adjustment on M2 to M7 leaves about 1,100
tracks over the adjusted capacity, all on horizontal layers next to the
columns of one-cut rail stacks under each M9 strap, and no gcell edge short
of raw tracks. Padding cells and other adjustments did not move it. Removing
every other rail stack cut it to about 200 tracks but raised the flow's own
drop estimate from 5.35% to 7.56% on VDD, so the grid was kept. Detailed
routing converged to 0 violations in five or six iterations every time.

Results
=======

Sign-off on the routed design of these runs (``--only
slack,electrical,clocks,routing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS, aged
     - +43.4
     - +23.6
   * - func TT
     - +365.3
     - +16.1
   * - func FF
     - +416.3
     - +10.8
   * - shift SS
     - +1,117.0
     - +23.6
   * - shift FF
     - +1,184.1
     - +10.8

The worst setup path runs from ``u_rob.drain_wait_q[1]`` to
``u_rob.rows_free_q[4]``, 21 cells of the ROB's row-free logic. The worst
hold path is a scan path inside the integer free list at FF. About 6,400
hold buffers were added, nearly all on scan inputs, where a flop's QN drives
the next flop's SI across the skew of the tree. They raise the cell count
from 60,614 at synthesis to about 75,500.

Not checked in these runs: IR drop, DRC and the bench on netlists.
