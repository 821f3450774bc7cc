===========================================================
r09: reset bypass in scan mode and the inverters behind QN
===========================================================

Two changes on top of 1636e7f, built together at commit f3aa84a with
``make final views BUILD=build/synth THREADS=4`` from an empty build folder.
The comparison build ``build/synth_med`` has the same RTL and settings with
synthesis at its former medium effort (``make final SYNTH_EFFORT=medium``).

Reset bypass in scan mode
=========================

``scan_mode`` had no load. In capture every register took its synchronous
reset from a reset synchronizer that is off the chains and sits released,
so the reset logic of about 8,500 flops could not be tested. Each
``kdu_reset_sync`` now passes its reset port to its output while
``scan_mode`` is 1. The six synchronizer flops keep their asynchronous
clear and stay off the chains, because no scan flop of the kit has one.

The first form of the bypass was a plain multiplexer. Synthesis folded it
into the reset logic of the registers behind it, so ``rst_n`` reached them
through complex gates in which ``scan_mode`` at 0 leaves no constant, and
the crossing check of a build from that RTL failed in the functional mode::

    FAIL  crossings    7 of 8 items passed, 246 s
        fail reset/rst_n: rst_n reaches u_cfg_port.u_capture_gate.u_icg.ENA,
        which is no flip-flop, ... and 6875 more

The reset port gated by ``scan_mode`` is now a kept net. In the synthesized
netlist ``rst_n`` drives the four asynchronous clears and one AND gate with
``scan_mode``, and ``cfg_rst_n`` two clears and one AND gate. The two
``rst_n`` synchronizers share that gate. With the ``[[crossing]]`` entries
for the resets limited to the ``func`` mode and a ``shift`` entry of its
own, the check passes::

    PASS  crossings    8 of 8 items passed, 190 s
        note: mode shift only shifts scan chains, and was not searched
        note: listed with a reason, and not verified: other/rst_n

Sign-off does not search the shift mode, so the test-mode entry is taken on
its reason. Nothing here simulates a capture with the reset low. The scan
shift simulation covers shift only, and the bench runs with ``scan_mode``
at 0.

Inverters behind the QN-only flops
==================================

Run r01 put part of the excess over 50,000 cells down to an inverter after
each QN-only flop. Counted on the netlist of ``build/synth_med``, 4,285 of
the 8,521 flops drive an inverter on QN. For 3,248 of them QN is also read
directly, which means the logic wants both polarities and would need the
inverter with any flop. The other 1,037 are read only through the inverter.
About 420 of the inverters feed the data pin of another flop and about 420
drive an output port, where the register's value itself is needed. Synthesis
picks the flop cell after it has built the logic, so the logic never sees
that only QN exists. No setting of the synthesis tool that we tried moved
those inverters into the logic. The settings and their results are in the
tool notes under ``tools/``. On the first form of the bypass RTL, a build
with a true-output flop in place of the QN flop came out 2,904 cells
smaller. That flop has no scan twin and cannot be used, but it bounds what
absorbing the inversions could gain.

What did help is the synthesis effort. At its higher level synthesis builds
at both levels and keeps the better netlist. It gave 3,316 fewer cells
(5.6%), and the flops with an inverter on QN went up by 227. Registers keep
their RTL names and values, as the equivalence and RTL checks below show.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Before (``build/synth_med``)
     - After (``build/synth``)
   * - Cells at synthesis, macros included
     - 59,662
     - 56,346
   * - Inverters at synthesis
     - 9,852
     - 9,256
   * - Flops with an inverter on QN
     - 4,285
     - 4,512
   * - Registers
     - 8,521
     - 8,521
   * - Cell area at synthesis (um2)
     - 7,773.6
     - 7,493.4
   * - Placed cells, final (macros, taps and fill aside)
     - 75,004
     - 72,175
   * - Core from the floorplan stage (um)
     - 158.71 x 122.04
     - 156.49 x 120.42
   * - Utilization, final
     - 60.5%
     - 61.1%
   * - Setup, func SS aged (flow's final report, ps)
     - +53.0
     - +74.7
   * - Hold, func SS and FF (flow's final report, ps)
     - +28.7, +9.6
     - +29.4, +9.8
   * - Insertion delay on ``clk`` (own clock report, ps)
     - 263 (mean 246)
     - 281 (mean 262)
   * - Clock wire outside M5 to M7
     - 0 um
     - 0 um
   * - SLVT share, synthesis and final
     - 3.3%, 0.1%
     - 5.1%, 0.1%

The count at ``PREGS`` = 192 stays above 50,000, so ``PREGS`` stays at 192.
The core shrinks with the netlist, since the floorplan stage sizes it at
53% starting utilization, and the die (160.81 by 124.74 um, 20,060 um2)
stays within the specification's die-area goal of 20,730 um2.

Checks on ``build/synth``
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``signoff run --only crossings,structure,equiv,rtl,size``
       (``build/signoff/synth_logic``)
     - crossings 8 of 8, structure 7 of 7, equiv 6 of 6, rtl 6 of 6, size
       2 of 2 (56,338 cells at synthesis)
   * - ``signoff run --only design,bench`` (``build/signoff/synth_bench``)
     - design 14 of 14, bench 16 of 16, 4.000 dispatched and 4.000 retired
       per cycle
   * - ``make equiv`` on the placed netlist
     - equivalent, with ``scan_en`` and ``scan_mode`` at 0
   * - ``make scan-sim``
     - 8,515 flops in 16 chains, 0 faults
   * - ``make xcheck xcheck-netlist``
     - 0 unknown samples on the RTL and on the synthesized netlist
   * - ``make checks-bad-inputs``
     - every check fails on its bad input, the unknowns check on the new
       synchronizer variant with 17 unknown samples
   * - ``make clock-report``
     - insertion delay 281 ps, clock layers clean
   * - ``signoff run --only slack`` (``build/signoff/synth_slack``)
     - 42 of 42, in the table below
   * - ``make check-floorplan``
     - 0 failed, aspect 1.300, 53.0% at the floorplan, 16 chains of 8,515
       flops

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS, aged
     - +85.8
     - +29.3
   * - func TT
     - +364.5
     - +16.4
   * - func FF
     - +411.9
     - +10.5
   * - shift SS
     - +379.8
     - +29.3
   * - shift TT
     - +626.7
     - +16.4
   * - shift FF
     - +763.2
     - +10.5

The worst shift setup path is now the reset bypass itself, bounded to one
core period like the functional reset::

    setup/shift/SS: 0.37982 ns (at least 0), rst_n to
        u_rob.g_thread[0].second_row_r[4]$_SDFFE_PP0P_/D

Run r04 had +1,117 ps there. The bound is tighter than test needs, since
the tester changes the resets only between shift and capture, but it is met.

Not run
=======

Sign-off's slack check was not run on ``build/synth_med``, so its timing in
the table is the flow's own report, which covers the functional mode only.
On ``build/synth`` sign-off ran only the checks listed above. Placement,
routing, electrical, clocks, DRC, LVS, IR drop, power, coverage, mutants and
the gate-level runs were not run. The power feed points in the sign-off
configuration were copied from this build's power grid stage for the new
outline (0451b26), and the IR check has not been run on them. No
simulation exercises a capture with a reset low.
