=========================================================
r05: M8 straps of 128 nm in every gap, floorplan kept
=========================================================

Commit db8a332, built from its checkout with ``make views`` (build
``grid_a``) on the synthesized netlist of ebcbaf8, which is unchanged. The
sign-off run was ``signoff run -j 4 --only power,ir,grid,routing,drc`` with
a copy of the configuration pointing at that build (run ``grid_m8``). The
feed points are those of r04, since M9 did not move.

What changed
============

In r04 the worst bank took its VDD through 64 nm M8 straps, one every 5.94
um for each rail, about 37 ohm per square, and lost about 12 mV on them. We
made M8 a real lateral layer. A strap now lies in every gap between two
rails, alternating VSS and VDD, so each rail has one every 0.54 um, and each
is 128 nm wide. That is the widest strap that keeps 46 nm from the M8 pads of
the rail stacks on both sides (M8.S.3), and its end edges fall in a class the
deck does not judge. Each rail's M8 now has about 1.7 ohm per square. The
extra strap set over the macro bands went away, since every gap is taken.
The banks, the M9 straps and the stacks are those of r04.

Result
======

::

    FAIL  ir           1 of 2 items passed, 2501 s
            fail drop/VDD: 3.1596 % (at most 2), 22.1 mV at u_uop_queue.u_bank_0.u_macro (38.689, 108.96)

VSS passed at 1.84% (12.9 mV at ``u_uop_queue.u_bank_3``). Power was 26.5
mW, as in r04. Grid passed 7 of 7, routing 6 of 6, and DRC 3 of 3 with no
judged marker on its 45 windows. The deck's markers in the rules that stock
blocks also break rose from 31,909 to 35,255. M8.S.6, the 120 nm space the
deck asks beside an edge of 120 to 500 nm, went from 623 to 4,990 markers at
the ends of the new straps, and M8.S.8 fell from 1,253 to 218. The run took
51 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (ebcbaf8)
     - r05 (db8a332)
   * - Drop, VDD
     - 4.29%, 30.0 mV at ``u_uop_queue.u_bank_0``
     - 3.16%, 22.1 mV at ``u_uop_queue.u_bank_0``
   * - Drop, VSS
     - 3.13%, 21.9 mV at ``u_uop_queue.u_bank_3``
     - 1.84%, 12.9 mV at ``u_uop_queue.u_bank_3``
   * - Worst cell (VDD, VSS)
     - 15.1 mV, 15.3 mV
     - 5.5 mV, 8.0 mV
   * - Global route over the adjusted capacity
     - 1,088 tracks on 939 edges
     - 1,088 tracks on 939 edges
   * - Flow timing, func SS setup and FF hold
     - +32.3 ps, +9.5 ps
     - +31.7 ps, +9.5 ps
   * - DRC
     - 0 judged markers
     - 0 judged markers

The worst cell figures come from the voltages that sign-off wrote
(``ir/VDD.voltage.csv``), taken over every instance but the banks.

Where the drop is
=================

The logic is now well fed, and the whole drop sits at the banks whose M9
straps no bump covers. The largest currents of ``ir/VDD.current.csv``:

::

    M9     2254 uA  (38.52, 122.55) - (38.52, 123.35)   strap over u_uop_queue.u_bank_0
    M8      660 uA  (33.70, 124.61) - (37.77, 124.61)   top strap, above the bank's halo
    M8-M9   435 uA  (37.77, 124.61)
    M4-M5   211 uA  (38.52, 122.02)                     one-cut stack into the top stripe

Bank 0 of the queue still hangs on a single VDD strap (x = 38.5 um), and
all 2.25 mA pass its 18 one-cut stacks, about 5.8 mV. The banks' grid keeps
the core's M8 off the bank and its 1 um halo, so the strap gets current from
M8 only below the band and from the one strap row above it at the core's
top edge, which carries 660 uA alone. Wider M8 cannot reach the bank
itself, so the fix must bring a fed M9 strap of each rail over every bank.

The picture ``r05_ir_drop.png`` is drawn by ``scripts/ir_drop_map.py`` from
the sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``: the worst
drop of the instances in each 1 um square, on a scale up to the 14 mV limit
(magenta beyond it), with the bump pads outlined and each bank drawn as a 3
um square at its supply node.

.. image:: r05_ir_drop.png

Not run: the timing checks of sign-off, LVS and the rest of the run. The
flow's own timing covers the functional mode only.
