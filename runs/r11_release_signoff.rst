=====================================================
r11: release sign-off, clean build of f1ae577
=====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
f1ae577 with an empty build folder. That commit holds every change of the
closure: synthesis at the higher effort with the test-mode reset bypass
(r09), the chains ordered by clock leaf after the tree (r10), the banks and
the grid on the bump map (r06) with the outline of RTL freeze fixed, and the
hand-off views under ``views/`` with their ``[[rebuilt]]`` entries. The
layout and the project's own checks took about 16 minutes and sign-off 49
minutes, 65 minutes in all. The verdict::

    SIGNOFF OPEN khella_du (not signed off): 27 passed; open: mutants;
    not applicable: lock, frozen, antenna, levels, faults, record

Every check passed but ``mutants``, whose row in ``signoff/pending`` names
the five survivors and why the check's proof cannot settle them. The lock
check had no copy of the locked limits beside the clean clone to compare
with, so it read N/A here. The release run r12 on the same build compared it
and passed. The report's lines are in ``r11/signoff_summary.txt``, and the
run's figures went to ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS, aged
     - +65.1
     - +29.5
   * - func TT
     - +373.7
     - +16.4
   * - func FF
     - +419.3
     - +10.9
   * - shift SS
     - +424.9
     - +29.5
   * - shift TT
     - +661.5
     - +16.4
   * - shift FF
     - +793.8
     - +10.9

Shift setup fell from +1,117 ps in r04 to +425 ps because the reset ports
now reach every register through the test-mode bypass, bounded at one core
period. For the same reason the exceptions check counts 14,364 excepted
endpoints, against 268 in r04. Clock arrival at the registers is 227 ps at
SS, skew 47.8 ps, port register skew 28.8 ps (limit 62.5 ps) and clock slew
37.3 ps. The static drop is 1.02% on VDD (7.17 mV) and 0.91% on VSS (6.39
mV), both at ``u_uop_queue.u_bank_1``, against 2%. Power on the workload is
26.4 mW, of which 12.2 mW is the eight banks at their fixed 1.5 mW.

.. image:: r11_ir_drop.png

The drop map is drawn by ``scripts/ir_drop_map.py`` from the run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, on a scale up to the 14
mV limit, with the bump pads outlined.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (ebcbaf8)
     - r11 (f1ae577)
   * - Cells at synthesis
     - 60,606
     - 56,338
   * - Cells after layout
     - 75,517
     - 68,863
   * - Cell area
     - 9,809 um2
     - 9,246 um2
   * - Utilization, floorplan and final
     - 53.0% and 60.5%
     - 51.2% and 57.6%
   * - Signal wire
     - 563,371 um
     - 562,532 um
   * - Global route over the adjusted capacity
     - 1,088 tracks
     - 537 tracks on 511 edges, all with free tracks
   * - Setup, func SS aged
     - +43.3 ps
     - +65.1 ps
   * - Hold, worst (FF)
     - +10.8 ps
     - +10.9 ps
   * - IR drop, VDD and VSS
     - 4.29% and 3.13%
     - 1.02% and 0.91%
   * - Power
     - 26.5 mW
     - 26.4 mW
   * - DRC, judged and stock markers
     - 0 and 31,909
     - 0 and 36,719
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The stock markers rose with the M8 strap in every gap (rule M8.S.6 at the
strap ends, record r05), in a class that stock blocks also break. The RTL
check now proves every compare point. In r04 one of them
(``u_share.flush_req[0]``) rested on random cycles.

Own checks
==========

On the same build, as ``make signoff`` ran them before sign-off::

    CHECK insertion_delay_ps 262 mean 244 limit 350 PASS
    CHECK clock_wire_outside_um 0.0 on 0 nets limit 0 PASS
    CHECK slvt_share_pct 5.1 limit 32 PASS        (synthesis)
    CHECK slvt_share_pct 0.1 limit 32 PASS        (layout)
    CHECK scan_chains 8515 flops in 16 chains, 0 faults PASS (35 s)
    CHECK xcheck_rtl unknown_samples 0 over 144 clk and 18 cfg_clk cycles PASS
    CHECK xcheck_netlist unknown_samples 0 over 144 clk and 18 cfg_clk cycles PASS
    CHECK abstract_pins 0 limit 0 PASS

The floorplan check passed on the placed design and on the chains after the
tree (0 failed each), with 16.64 um channels, 51.2% at the floorplan and the
fixed outline. Each own check failed on its bad input under
``tests/cases/``, as it must (seven cases). The model's arcs against the
block's own timing at SS, from ``build/flow/views/khella_du_ss_aged.compare.txt``
(ps, zero input transition, 10 fF):

.. list-table::
   :header-rows: 1

   * - Arc
     - Model
     - Block
   * - ``dec_valid`` setup and hold
     - -14.4 and 108.5
     - -14.4 and 108.5
   * - ``cmp_valid[0]`` setup and hold
     - -10.0 and 97.9
     - -10.0 and 97.9
   * - ``cfg_req`` setup and hold
     - 18.3 and 44.6
     - 18.3 and 44.6
   * - ``ren_valid[0]`` clock to output, late and early
     - 476.2 and 382.2
     - 476.8 and 382.9
   * - ``ret_valid[0]`` clock to output, late and early
     - 381.0 and 301.5
     - 381.9 and 302.3
   * - ``clk`` insertion, late and early
     - 246.5 and 154.0
     - 246.5 and 154.0

No compared arc passes through a bank.

CI (``.ci/run`` with an empty HOME, on another clean clone of f1ae577) took
17 minutes 29 seconds and passed: the function checks PARTIAL with mutants
open, placement, the equivalence proof EQUIVALENT, the early sign-off run
and the floorplan check with 0 failed.

Not run or not met: the mutant count (open, see ``signoff/pending``), a
capture cycle with a reset held low in simulation, and the shift-mode reset
crossing, which sign-off takes on its written reason. The GDS holds the
banks as empty cells, since the kit has no layout for them.
