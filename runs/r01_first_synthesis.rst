=====================================================
r01: first synthesis of the full RTL and PREGS choice
=====================================================

Commit 6bf76a1, ``make synth floorplan place THREADS=4`` with ``PREGS`` set
on the command line. This is the first synthesis of the complete RTL, with
all eight banks, four threads, 256 ROB slots and eight completion ports.

Cell count against PREGS
========================

.. list-table::
   :header-rows: 1

   * - PREGS
     - Cells
     - Largest completion latency for four per cycle
   * - 192
     - 60,614
     - 6
   * - 256
     - 61,788
     - 22
   * - 320
     - 64,677
     - 38

The count moves little with ``PREGS`` because only the two free lists grow
with it, and their pop multiplexers were smaller than the plan's estimate.
The rest of the block is already above the planned 50,000 cells, mostly in
the ROB (eight completion ports into 256 status words and the 4-bit code
capture) and in the inverters that follow each QN-only flop, since
synthesis keeps every register's polarity. ``PREGS`` = 192 comes nearest to
50,000, and the throughput bound of the specification then allows a
completion latency of 6 cycles with every micro-op writing one class. We
set ``PREGS`` = 192. The count stays under the specification's ceiling of
100,000 cells.

Vt mix at 192: 3,486 SLVT cells of 60,614 (5.8%), the rest LVT.

Placement
=========

The floorplan stage derives the outline from the netlist: 163.35 um by
126.90 um of die, 57% utilization after placement repair. Placed timing at
SS with the grade, ideal clocks::

    worst slack max 46.68
    tns max 0.00
    worst slack min 0.93

The worst setup paths run from the ROB's drain state into the row-chain
registers (``u_rob.g_thread[*].second_row_r``), then from the queue
sideband into the share headroom registers. Two changes made before this run
came from reading the paths of earlier trial placements on uncommitted RTL:
the full-adder cell ``FAx1`` is barred in synthesis, because chains of twenty
of them in the share counters missed by 12 ps, and placement times the
functional SDC with the test pins held, which read 17 ps better than the
flow SDC with them free.

Not checked in this run: clock tree, routing, IR drop and the sign-off
checks.
