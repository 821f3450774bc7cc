==================================================
r04: full sign-off on a clean build of ebcbaf8
==================================================

``make views`` from an empty build folder in a clean checkout of commit
ebcbaf8, then ``signoff run signoff/khella_du.toml -j 6 --record``. The
layout took about 10 minutes at eight threads and sign-off 51 minutes. The
verdict::

    SIGNOFF FAIL khella_du (not signed off): 26 passed; failed: ir; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The report's lines are in ``r04/signoff_summary.txt``. Every fix of r03
held: bench 16 of 16, coverage 99.68% of lines and 99.15% of branches,
gate-level runs 24 of 24, structure 7 of 7, crossings 7 of 7, DRC with no
judged marker, LVS 7 of 7, and the goals at 4.0 dispatched and 4.0 retired
per cycle. The figures went to ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS, aged
     - +43.3
     - +23.6
   * - func TT
     - +366.1
     - +16.1
   * - func FF
     - +414.9
     - +10.8
   * - shift SS
     - +1,117.0
     - +23.6
   * - shift TT
     - +1,161.3
     - +16.1

Clock arrival at the registers is 229.7 ps at SS, skew 39.2 ps, port
register skew 13.7 ps and clock slew 39.3 ps at TT. Power on the workload is
26.5 mW, of which 12.3 mW is the eight banks at their fixed 1.5 mW.

IR drop
=======

::

    fail drop/VDD: 4.2906 % (at most 2), 30 mV at u_uop_queue.u_bank_0.u_macro (38.689, 108.96)
    fail drop/VSS: 3.1317 % (at most 2), 21.9 mV at u_uop_queue.u_bank_3.u_macro (124.661, 108.96)

Reading the current of each segment (``ir/VDD.current.csv``) shows where the
30 mV builds up. Bank 0 of the queue hangs on one VDD M9 strap at x = 38.5
um that no bump pad covers, since the VDD pads span x = 17 to 33 um and 67 to
83 um. The bank grid keeps M8 off each bank and its halo, so all 2.2 mA
climbs that strap from below the band, and below it the strap is fed only
by 64 nm M8 straps at 6.3 ohm per um from the fed strap at x = 27.6 um:
about 12 mV. The 18 one-cut M4 to M9 stacks into the bank's pins are 46 ohm
each, about 5.5 mV more. VSS shows the same picture at bank 3.

Two changes were tried on side builds and not adopted:

.. list-table::
   :header-rows: 1

   * - Grid
     - Sign-off VDD
     - Sign-off VSS
   * - as built (r04)
     - 4.29%
     - 3.13%
   * - wider stacks into the banks, M8 in every gap
     - 7.17%
     - 7.19%
   * - one-cut stacks kept, M8 in every gap (DRC passes)
     - 3.68%
     - 2.10%

The wider stacks created columns of nodes on the 1.6 um M9 strap that exist
only over the banks, and the solver then carried each bank's current
through one long M9 segment. An M8 strap in every gap between rails with the
one-cut stacks kept took 0.6 points off VDD and 1 point off VSS, with DRC
still clean, but neither rail reached 2%, so the committed grid was left as
r04 built it. Both trials ran ``--only power,ir,drc`` on side builds of the
same netlist. What remains is the lateral path to the banks' own straps: a
feed that covers those straps moves the bump assumption and is a question
for the package, and more one-cut stacks along the strap centre over each
bank would shorten the last part.

Also left open: the mutant count of 25 of 30 (26 needed) with the five
survivors listed in ``signoff/pending``, and one compare point of the RTL check
(``u_share.flush_req[0]``) that rests on 20,000 random cycles instead of a
proof.
