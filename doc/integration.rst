=============================
Khella-DU integration notes
=============================

Khella-DU is the thread-steering and dispatch unit of the core. It is
hardened as one flat block, ``khella_du``, in ASAP7 for 800 MHz at SS (0.63
V, 100 C) with a 10-year aging grade. It holds about 50,000 cells and eight
``fakeregfile_64x64`` macros in a core of about 148 by 114 um. The final
outline, cell count and figures are in the run table. What the block does at
its ports is in the Khella-DU interface specification, and its structure,
floorplan and clocking in the Khella-DU specification.


Hand-off views
==============

The Makefile builds the views from a clean checkout and the installed tools.
None of them is committed. The project overview names the make target.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the routed block, merged with the cell and macro layouts of the kit
   * - LEF
     - the abstract: outline, signal pins on their edges and layers,
       M9 supply straps as pins, routing obstructions on M1 to M7
   * - Liberty
     - a timing model of the routed block at SS, with the aged late derates
       of the grade in place
   * - Netlist
     - the final netlist, with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - one file per mode, ``func`` and ``shift``, with clocks, port budgets
       by interface, the crossing bounds and the transition limits
   * - Scan chains
     - order and length of each of the sixteen chains, from the stitch run

Figures that rest on the macros' timing rest on a typical-only view, scaled
by derates. They are estimates in that sense, and the run table marks them.


Placement in the core
=====================

Pins are grouped by interface on the edges that face their partners. The pin
counts for each edge are in the specification, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Edge
     - Interfaces
     - Pin layers
   * - North
     - decode, fetch steering
     - M5, M7
   * - East
     - rename/map, issue-queue credits
     - M4, M6
   * - South
     - completion, retire, miss and branch events, flush
     - M5, M7
   * - West
     - register port, clocks, resets, scan
     - M4, M6

Signals use M1 to M7 inside the block, and M8 and M9 carry its power grid.
Each input drives a flop close to its pin and each output leaves from a
flop. A port therefore sees one buffer and a short wire on the block's side.
Each port is timed for a ``BUFx4`` driver and a 10 fF load.


Clocks and resets
=================

``clk`` is the core clock at 800 MHz. Its insertion delay inside the block
is held at or below 350 ps, measured at SS with the late derate, to balance
with the fetch, rename and scheduler partitions. The measured figure is in
the run table. The clock enters at the centre of the west edge. ``cfg_clk``
runs the register port at 100 MHz and is asynchronous to ``clk``. In scan
shift both clocks come from the tester at 10 ns.

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
synchronizers inside the block. Both clocks must run while their resets are
low, and each reset must stay low for at least four cycles of its clock. The
core's decode, rename/map, scheduler and recovery logic must be reset with
``rst_n``, and the register-port requester with ``cfg_rst_n``. A reset of
either domain alone is allowed. Its effects are in the interface
specification, section Reset.


How the grade was applied
=========================

A script reads the installed kit at build time and applies the 10-year grade
on top of it. It only tightens what the kit gives.

* Derates are set per corner, as tabled in the specification, section
  Clocking. The late derate on cells is 5% OCV times 7% for aging, which
  ages setup at all corners. Hold at SS is aged on the capture clock with no
  aging credit on the data path, and hold at FF is fresh. The macros, which
  have a typical view only, get the 10% that sign-off asks of such views,
  with aging on the late side.
* Maximum transition is 150 ps on data nets and 80 ps on clock nets.
* Clock nets above the leaf buffers are routed on M5 to M7, apart from pin
  access, and a per-layer clock routing report shows it.

The Liberty view is written with these derates in place, and its arcs
already carry aging. At the top level, apply the top's derates to the top's
cells and nets and not again to the block's arcs.


Power and IR drop
=================

The block is estimated at about 27 mW, of which 12 mW are the eight macros
at 1.5 mW each. The figure from the workload's activity is in the run table.
Static IR drop inside the block is held within 2% of the supply on each
rail, 12.6 mV at 0.63 V.

That figure rests on an assumption about the feed that the integrator must
meet. The block is fed from the core's bumps, 16 um square at a 50 um pitch
for each rail, with VDD and VSS offset by half a pitch in both directions.
In the block's coordinates (origin at the lower left corner of the die) the
VDD pads are centred at x and y = 25, 75 and 125 um and the VSS pads at 0,
50, 100 and 150 um. Each bump feeds every M9 strap of its rail that lies
wholly or partly under its pad. The block has a 1.6 um M9 strap of each rail
every 5.6 um, with a VSS strap at x = 75 um, so each pad lies over two whole
straps of its rail and parts of two more. The banks stand in the gaps
between the pad columns, and the straps at the pad edges feed their supply
pins. Sign-off places an ideal source on the centre line of each fed strap
at the middle and both ends of the pad.

If the core's bumps lie elsewhere, the bank pairs and the M9 pattern must be
moved with them (the macro and grid stages derive both from the bump pitch), and
the drop checked again.

Drops add up through the levels. The block's 2% is counted from the bump
pads down to its cells. Whatever the package, the bumps and any grid above
the block lose comes on top of it. The chip's drop budget must leave 2% for
this block and hold its own share to the rest.


What the core must guarantee
============================

The block relies on these rules. Each is stated with its cycles in the
interface specification.

* Decode clears its credits with ``rst_n``, offers no more micro-ops of a
  thread than it holds credits for, and sends lanes as a prefix.
* Rename/map starts from the mapping 32\ *t* + *r* after reset, returns
  ``ren_old_tag`` exactly one cycle after ``ren_valid``, and discards the
  group of a flushed thread that is on ``ren_`` in the cycle after the
  flush. The scheduler does not return credits for that group.
* The scheduler returns only issue-queue entries that a thread holds.
* Each fault (a retired slot with code 2 to 15) is answered with a flush
  of that thread with ``evt_flush_all``. A flush by tag does not end a fault
  hold.
* A misprediction is answered with a flush that names the branch, or with a
  flush of all, in the cycle of the branch's completion or later.
* ``evt_flush_drained`` of a thread stays low from the flush cycle while any
  micro-op squashed by the flush can still complete or write a register.
* At most one flush is sent per cycle, and a flush by tag names a slot that
  has not yet retired, or the held branch.

Four micro-ops per cycle are sustained only while completions and
issue-queue credits come back within the latencies derived in the
specification, section Throughput. The largest completion latency depends on
the final ``PREGS``.


Scan
====

The block has full scan in sixteen chains. Chains 0 to 14 are on ``clk`` and
balanced, and chain 15 is on ``cfg_clk``. ``scan_mode`` is held at 1 in test
and ``scan_en`` selects shift, in which all clock gates are open. The scan
ports are timed at 40% of the 10 ns shift period. Each scan flop passes its
complement on, and the chain list gives each chain's inversion with its
length. The reset synchronizers are not on the chains, and ``rst_n`` and
``cfg_rst_n`` must be held high while shifting.
