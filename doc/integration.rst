=============================
Khella-DU integration notes
=============================

Khella-DU is the thread-steering and dispatch unit of the core. It is
hardened as one flat block, ``khella_du``, in ASAP7 for 800 MHz at SS (0.63
V, 100 C) with a 10-year aging grade, and holds eight ``fakeregfile_64x64``
register-file banks. Its behaviour at the ports is given in the Khella-DU
interface specification, and its structure, floorplan and clocking in the
Khella-DU specification. These notes cover what the top needs to place,
time, feed and test it.

Figures below name the run that made them. Run r16 is the release sign-off
of a clean build of commit 4011cf8 (release 1.0.1), recorded in the run
table, and most figures below are its own. Run r18 is the sign-off of
release 1.1, which is release 1.0.1 with revision 1 added by an ECO, and run
r22 that of release 1.2, whose views are the ones committed now (section
Releases). Where a figure comes from another build, the text names it.


Releases
========

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 22 44

   * - Release
     - Commit
     - ``ID.revision``
     - Database and views
     - Change for the integrator
   * - 1.0
     - f1ae577
     - 0
     - ``build/flow/``, ``views/``
     - first release (run r11)
   * - 1.0.1
     - 4011cf8
     - 0
     - ``build/flow/``, ``views/``
     - data nets held to 32 loads, SDC views for each mode at SS and FF,
       model compared over clock transition (run r16); same pins and
       function
   * - 1.1
     - 9b13e9e
     - 1
     - ``build/eco/``, ``views/r1/``
     - ``THREAD_CFG`` bits 1 and 2 and ``ID.revision`` (revision 1); no
       change at the pins (run r18)
   * - 1.2
     - 84b3fef
     - 0 (base), 1 (ECO)
     - ``build/flow/`` and ``views/``, ``build/eco/`` and ``views/r1/``
     - a new layout of the same RTL for less power (25.24 mW on the
       workload against 26.60 mW) with RVT cells, and revision 1 by the
       same ECO on it; same pins, outline, banks and grid (run r22)

Release 1.2 has the pins and abstract of 1.0.1 and a new timing model,
since its cells are mostly RVT: its clock-to-output times and the tree's
arrival differ (mean arrival 233.6 ps at SS against 247.7 ps in r16).
Releases 1.0.1 and 1.1 are rebuilt from their commits. Release 1.1 is an
ECO on the routed database of 1.0.1, so both builds come from one
checkout: ``make views`` makes the 1.0.1 views under
``build/flow/``, and ``make eco-views`` the 1.1 views under ``build/eco/``,
with the same file names. Revision 1 changes only registers. Firmware that
uses it reads ``ID`` bits 15:12 first, since a revision 0 block reads 0
there and ignores writes to the new bits. Unused register bits must be
written as 0. The interface specification gives the fields and when a write
reaches the fetch picks. The 1.1 abstract equals the 1.0.1 abstract line for
line. The 1.1 timing model is written from the ECO's database, so its arcs
carry that database's parasitics, and it no longer gives ``cfg_rdata[12]``
as the same signal as ``cfg_rdata[31]``, since bit 12 now carries the
revision in reads of ``ID``.


Size
====

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Figure
     - Run
   * - Die (width by height)
     - 163.35 by 126.90 um, 20,729 um2
     - r16
   * - Core
     - 159.03 by 122.58 um, 19,494 um2
     - r16
   * - Cells at synthesis (``PREGS`` = 192)
     - 56,888, of which 8,521 registers
     - r16
   * - Cells after layout
     - 69,427
     - r16
   * - Cell area
     - 9,281 um2
     - r16
   * - Utilization, at the floorplan and final
     - 51.3% and 57.8%
     - r16
   * - Banks
     - eight, 8.36 by 28 um each
     - kit LEF

The outline was sized at RTL freeze and is fixed, so the banks and the grid
stay on the bump map. The specification gives the count by unit. Signals use
M1 to M7, and M8 and M9 carry the block's grid.


Hand-off views
==============

``make views`` builds every view from a clean checkout and the installed
tools, in about 20 minutes at eight threads with the project's own checks
(run r16). The files lie under
the build folder ``build/flow/`` as the table gives them. The abstract and
the timing model are also committed under ``views/`` at the top of the
repository, where ``make views-update`` copies a fresh build of both.
Sign-off can compare a committed view with the one it has just built, so
each begins with a line naming its generator, and neither holds a date or a
path. Two clean builds at the same thread count gave byte-identical DEF,
SPEF, abstract and model (commits 28b274b and 1636e7f, whose layout scripts
are the same), and in run r16 sign-off found the committed views equal to
the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File under ``build/flow/``
     - Content
   * - GDS
     - ``6_final.gds``
     - the routed block with the kit's cell layouts merged in
   * - Abstract
     - ``views/khella_du.lef``
     - outline, signal pins, supply pins on M8 and M9, obstruction on M1
       to M7
   * - Timing model
     - ``views/khella_du_ss_aged.lib``
     - the block at SS with the aged grade in its arcs
   * - Netlist
     - ``6_final.v``
     - the final netlist with the scan chains stitched, without taps and
       fillers
   * - Parasitics
     - ``6_final.spef``
     - one extraction of the routed block, which serves every corner
   * - Constraints at SS
     - ``views/khella_du.func.ss.sdc``, ``views/khella_du.shift.ss.sdc``
     - each mode as applied to the routed block at SS (clocks, port
       budgets, crossing bounds, case analysis, the grade of SS and the
       port drivers and loads)
   * - Constraints at FF
     - ``views/khella_du.func.ff.sdc``, ``views/khella_du.shift.ff.sdc``
     - the same at FF, with the grade of FF

GDS, netlist, SPEF and SDC are never committed.

GDS
---

The kit has no layout for ``fakeregfile_64x64``, so the eight banks stand in
the GDS as empty cells of that name, at their placed positions and
orientations. The integrator must merge the memory's own layout into those
cells before DRC and LVS of the chip. The block's sign-off (r16) took the
banks as black boxes by their LEF pins.

Abstract
--------

The abstract carries the pins where the pin stage placed them. Each signal
pin lies on the edge that the pin plan gives its interface, on M4 or M6 for
east and west and on M5 or M7 for north and south. VDD and VSS have as pin
shapes every M8 and M9 shape of the grid, which are the M9 straps and the
M8 straps and stack pads, so that a top routing over the block on M8 sees
all the metal there. M1 to M7 are obstructed over the whole block, and M8
and M9 are left open for the top's grid.

The view script reads the abstract back and compares it with the pin plan
of the layout settings. It fails on a signal pin off its edge or layers, on
a supply shape below M8, on an open layer among M1 to M7, on an
obstruction on M8 or M9 and on a pin count that differs from the netlist.
Its bad input (``make check-abstract-case``) has five such faults and is
refused.

Timing model
------------

The model is the routed block at SS, 0.63 V and 100 C with the grade of the
next section in its arcs. It is written with the slow corner alone loaded,
from the functional SDC without its ``set_driving_cell`` lines, so no
driver delay at the clock ports is counted into the arcs. It carries no
clock uncertainty, which the top adds. At the top, derate the top's own
cells and nets and not the block's arcs, which are already aged.

The model writer puts the grade into the setup and hold arcs but not into
the clock-to-output and clock tree arcs. The view script measures each
output and each clock with and without the grade and scales those tables by
that ratio. The ratio comes from zero input transition and the 10 fF load,
but it holds across the table. With the load at the port set to 0.2, 2.9,
46 and 92 fF, the scaled entries of ``ren_valid[0]`` stayed within 0.7 ps
of the block's own arrival (build of commit 28b274b), and the comparison
below finds it holding from 10 to 80 ps of clock transition (run r15).

Before scaling, the writer's tables read 451.1 and 429.3 ps for
``ren_valid[0]`` late and early where the block gave 504.3 and 408.5 ps (build
of commit 1636e7f), so the grade was missing from them.

``make views`` compares the model with ``report_checks`` and
``report_clock_latency`` on the routed block, with the same SDC and derates.
The transition at both clock ports is set to 10, 40 and 80 ps in turn, the
last being the clock limit. At each, the setup and hold of ``dec_valid``,
``cmp_valid[0]`` and ``cfg_req`` are compared at data transitions of 10, 40
and 80 ps, with clock to output of ``ren_valid[0]`` and ``ret_valid[0]`` at
10 fF and the insertion delay of both clocks. Every entry must agree within
1 ps, or within the tolerance of a cause written in
``flow/model_compare.tcl``, or ``make views`` fails. Note that each output
pin of the model has a capacitance of its own (on ``ren_valid[0]`` the
0.32 fF of wire from its output buffer to the pin), which the top's timer
adds to the load at which it reads the tables. The comparison reads them the
same way.

.. list-table:: Model against block, run r15 (78 entries)
   :header-rows: 1
   :widths: 56 14 30

   * - Arcs
     - Entries
     - Largest difference
   * - setup and hold of ``dec_valid``, ``cmp_valid[0]``, ``cfg_req``
     - 54
     - 0.04 ps
   * - clock to output of ``ren_valid[0]``, ``ret_valid[0]``, 10 fF
     - 12
     - 0.29 ps
   * - insertion delay of ``clk`` and ``cfg_clk``, early and late
     - 12
     - 0.17 ps

No entry is off by more than 1 ps, so no cause is written. The run record
r15 has every entry. At the 10 ps clock transition, for example, the model
gives 480.3 ps late from ``clk`` to ``ren_valid[0]`` and the block 480.1 ps.

Every port is captured in a flop or leaves from one, so no port arc passes
through a bank, and the script marks a row as an estimate where one does.
The model writer leaves out exceptions with ``-to``, which here are only the
bounds between ``clk`` and ``cfg_clk`` inside the block.

Constraints
-----------

The SDC of each mode is written from the routed block after its tree is
built, once for SS and once for FF, each in a session with that corner alone
loaded. Each file is meant for a timing session with its own corner alone,
as sign-off times each corner, so FF hold is judged fresh from the FF file
and aged at SS from the SS file. Each carries exactly the derates that the
grade applies at its corner (next section), and ``make views`` checks its
``set_timing_derate`` and ``set_max_transition`` lines against the grade
script run at that corner. The port budgets are counted from the register
nearest the clock's mean arrival at that corner, which the file names as
``-reference_pin``, so it applies to this netlist and its SPEF. Read at its
own corner, each file gave the same worst slacks as the mode file under
``constraints/`` with the grade (FF hold +10.94 ps, SS setup +47.21 ps in
the functional mode, run r15). ``constraints/`` holds the mode files and
``grade.tcl``, which set the right derates for any corner.


Pins and port budgets
=====================

Pins are grouped by interface on the edges that face their partners. Every
port is timed for a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load. The
budgets are the specification's input and output delays at the core clock,
counted from the mean clock arrival at the registers. The pin counts are
those of run r16.

.. list-table::
   :header-rows: 1
   :widths: 26 10 9 9 10 14 22

   * - Interface
     - Prefix
     - Edge
     - Pins
     - Layers
     - Budget
     - Clock
   * - decode
     - ``dec_``
     - north
     - 291
     - M5, M7
     - 500 ps
     - ``clk``
   * - fetch steering
     - ``fetch_``
     - north
     - 18
     - M5, M7
     - 560 ps
     - ``clk``
   * - rename/map
     - ``ren_``
     - east
     - 358
     - M4, M6
     - 625 ps
     - ``clk``
   * - issue-queue credits
     - ``iq_``
     - east
     - 16
     - M4, M6
     - 560 ps
     - ``clk``
   * - completion
     - ``cmp_``
     - south
     - 104
     - M5, M7
     - 680 ps
     - ``clk``
   * - retire
     - ``ret_``
     - south
     - 178
     - M5, M7
     - 500 ps
     - ``clk``
   * - miss and branch events, flush
     - ``evt_``
     - south
     - 44
     - M5, M7
     - 625 ps
     - ``clk``
   * - register port
     - ``cfg_``
     - west
     - 75
     - M4, M6
     - 4,000 ps
     - ``cfg_clk``
   * - scan chains 0 to 14, ``scan_en``, ``scan_mode``
     - ``scan_``
     - west
     - 32
     - M4, M6
     - 500 ps
     - ``clk``
   * - scan chain 15
     - ``scan_``
     - west
     - 2
     - M4, M6
     - 4,000 ps
     - ``cfg_clk``
   * - clocks and resets
     - none
     - west
     - 4
     - M4, M6
     - see below
     -

The register-port budget is 40% of the 10 ns ``cfg_clk`` period. In scan
shift every port is budgeted at 4,000 ps, 40% of the 10 ns shift period.
In functional mode ``rst_n`` and ``cfg_rst_n`` reach only their
synchronizers, and in scan mode also every register through the test-mode
bypass. Each is bounded to 1,250 ps from its port with no hold check, and
the same bound holds the crossing wires between ``clk`` and ``cfg_clk``.


Clocks and resets
=================

``clk`` is the core clock at 800 MHz. It enters at the centre of the west
edge on M4 (y = 63.45 um), and ``cfg_clk`` enters 6 um below it. Trunks run
on M5 to M7 down to the leaf buffers. Insertion delay must stay at or below
350 ps, measured at SS with the late derate, to balance with the fetch,
rename and scheduler partitions. The project's clock report gave 283 ps at
most and 267 ps on average (r16). The model's clock tree arcs of ``clk``
give 181.9 ps early and 266.6 ps late at the registers with a 10 ps clock
transition, and 196.1 and 283.2 ps at 80 ps (r16). ``cfg_clk`` runs the register port at 100 MHz, asynchronous to
``clk``. In scan shift both clocks come from the tester at 10 ns.

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
synchronizers inside the block. Both clocks must run while their resets are
low, and each reset must stay low for at least four cycles of its clock. The
core's decode, rename/map, scheduler and recovery logic must be reset with
``rst_n``, and the register-port requester with ``cfg_rst_n``. A reset of
either domain alone is allowed, with the effects given in the interface
specification, section Reset.


How the grade was applied
=========================

``constraints/grade.tcl`` reads the installed kit when a session loads the
SDC and applies the grade on top of it. It only tightens what the kit gives.
It takes the session's corner from the sign-off role, or from the layout
flow, which times both of its corners with the slow set.

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 20 26

   * - Corner
     - Cells, late
     - Cells, early
     - Nets, late and early
     - Banks, late and early
   * - SS, TT
     - 1.1235 on data and clock
     - 0.95
     - 1.05 and 0.95
     - 1.177 and 0.90
   * - FF
     - 1.1235 on data, 1.05 on clock
     - 0.95
     - 1.05 and 0.95
     - 1.177 and 0.90

The late cell derate of 1.1235 is 5% OCV times 7% for end-of-life aging, so
setup is aged at every corner. Hold at SS is aged on the capture clock with
no aging credit on the data path, and hold at FF is fresh. The bank factors
go to every kit macro whose Liberty names no corner, which is
``fakeregfile_64x64`` alone. They are the 10% that sign-off asks of a
typical-only view, with aging on the late side. Maximum transition is 150
ps on data nets and 80 ps on clock nets, or the kit's default where that is
lower (it is 320 ps in the SS register library). The written SDC files of run r15
carry exactly the values of their corner. At FF, for example, they hold
``set_timing_derate -cell_delay -late -clock 1.05`` and ``-data 1.1235``,
``-net_delay -late 1.05``, ``-early 0.95``, 1.177 and 0.90 on the banks,
``set_max_transition 150`` and ``-clock_path 80``.


Power and the grid feed
=======================

Run r16 gave 26.6 mW on the sustained workload, of which 12.2 mW are the
eight banks at their fixed figure of about 1.5 mW each. Its static drop is
1.01% on VDD (7.06 mV) and 0.90% on VSS (6.31 mV), both at bank 1 of the
queue.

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

The block's static drop is limited to 2% of the supply on each rail (14 mV
at the 0.7 V of the typical corner, where sign-off solves it), counted from
the bump pads down to its cells. Whatever the package, the bumps and any
grid above the block lose comes on top, so the chip's drop budget must leave
2% for this block. The specification derives the block's own budget by
segment, and the run table gives the measured drops.


Scan and test-mode reset
========================

The block has full scan in sixteen chains of ``SDFH`` flops. Chains 0 to 14
run on ``clk`` and are balanced, and chain 15 runs on ``cfg_clk``, each from
``scan_in[c]`` to ``scan_out[c]``. The chains are ordered by clock leaf
after the tree, so a chain's ends can lie away from the west scan pins. The
project's scan shift check traced 8,515 flops, 561 or 562 on each ``clk``
chain and 96 on chain 15, and shifted every chain without a fault (r16). ``SDFH`` has only a QN output,
so a chain inverts its data when it holds an odd number of flops.
``make scan-sim`` writes the length and inversion of each chain of a build
to ``build/checks/scan_shift_sim/chains.txt``.

In test ``scan_mode`` is held at 1, and ``scan_en`` selects shift, in which
every clock gate is open. Outside test ``scan_out`` follows the last flop of
each chain and must be ignored.

The six reset-synchronizer flops have asynchronous clears, and the kit has
no scan flop with one, so they stay off the chains. In scan mode each
synchronizer's output follows its reset port directly, so the tester
applies and releases the resets of both domains from ``rst_n`` and
``cfg_rst_n`` in capture cycles. Both must be held high while shifting.

The scan check applies such a capture to the final layout. It fills every
chain with ones, gives one ``clk`` edge and then one ``cfg_clk`` edge with
``scan_en`` at 0 and both resets low, and shifts every chain out. Then it
does the same with zeros. Each flop is compared with the value that its RTL
register holds after the same two edges. The inversion along the chain is
taken from the trace, which gives the parity from ``scan_in`` to each flop
as well as the parity of the whole chain. Synthesis keeps the polarity of
every register, so a flop holds its register's value. A flop that held the
complement would show as a mismatch after both loads.

The expected values come from the RTL alone. It is simulated through the
same capture from an unknown start, from all zeros, from all ones and from
32 random starts, and a flop counts as reset when every run ends it at the
same value. The random starts are needed because in simulation a clock
gate with an unknown enable still passes an edge. From the unknown start
alone, a register behind such a gate whose input happens to be known would
look reset (``u_cfg_port.core_read_data`` is one). The rule can err only
towards counting a flop as reset, and such a flop can only make the check
fail. The flops that the rule leaves out are printed by register. On this
design they are these:

.. list-table::
   :header-rows: 1
   :widths: 16 50 10 24

   * - Module
     - Registers
     - Flops
     - Why one capture does not set them
   * - ``u_dispatch``
     - ``a_``, ``b_``, ``w1_`` and ``w2_`` stage fields, ``rob_wr_lane_valid``,
       ``rob_wr_rob``
     - 765
     - data behind the stages' reset valid bits
   * - ``u_share``
     - ``over_1``, ``under_1``, ``under_2``, ``cap_room_1``, ``cap_room_2``,
       ``pool_base_1``, ``pool_2``, ``iq_sum_1``, ``iq_room_2``, 8 bits of
       ``amount_1``
     - 546
     - recomputed every cycle from the reset use counts and configuration
   * - ``u_uop_queue``
     - class sideband ``rows`` of every thread and bank
     - 512
     - written with each micro-op
   * - ``u_cfg_port``
     - ``core_read_data``, both stages of ``u_request_sync``,
       ``u_answer_sync.sync_out``, ``armed``
     - 36
     - no reset by design. ``armed`` is cleared only in the first cycle of
       a reset, as told by ``core_in_reset``, so it follows that flop's load

On the final layout of the build of commit 67f3e3d, the check of commit
5b6b87c compared 6,656 flops (653 of them reset to 1) after both loads
and found no mismatch and no unknown value. The 1,859 flops in the table
were left out. The shift part passed on all 16 chains as before. The whole
check took 66 s, of which the RTL runs took about 16 s and the capture
about 6 s of the netlist simulation. On a netlist copy in which the
``rst_n`` input of the bypass gate is moved to ``scan_mode``
(``tests/cases/scan_shift_sim/cut_reset_bypass.tcl``), so that the core
domain never sees its reset in scan mode, the shift still passed and the
capture failed with 6,123 mismatches, 467 of them unknown.


What the core must guarantee
============================

The block relies on these rules. Each is stated with its cycles in the
interface specification, and the failing cases behind them are in the
Khella-DU design review (cases C1 to C5).

* Decode clears its credits with ``rst_n``, offers no more micro-ops of a
  thread than it holds credits for, and sends lanes as a prefix.
* Rename/map starts from the mapping 32\ *t* + *r* after reset and returns
  ``ren_old_tag`` exactly one cycle after ``ren_valid``.
* Rename/map discards the group of a flushed thread that is on ``ren_`` in
  the cycle after the flush, and the scheduler returns no credits for it
  (C4). The scheduler returns only issue-queue entries that a thread holds.
* Each fault (a retired slot with code 2 to 15) is answered with a flush of
  that thread with ``evt_flush_all``. A flush by tag does not end a fault
  hold (C5).
* A misprediction is answered with a flush that names the branch, or with a
  flush of all, in the cycle of the branch's completion or later. The
  held branch keeps its row until then (C1).
* ``evt_flush_drained`` of a thread stays low from the flush cycle while any
  micro-op squashed by the flush can still complete or write a register.
  The block reclaims squashed slots, tags and rows only after it has seen
  it high (C2).
* At most one flush is sent per cycle, and a flush by tag names a slot that
  has not yet retired, or the held branch.

Case C3 (ROB use counted in rows) is inside the block and asks nothing of
the core. Four micro-ops per cycle are sustained only while completions and
issue-queue credits come back within the latencies of the specification,
section Throughput. At ``PREGS`` = 192 the completion latency must stay at 6
cycles or less.


What is estimated
=================

The banks have only a typical timing view, so every path through a bank in
the block's own timing rests on that view scaled by 1.177 and 0.90. No port
arc of the model passes through a bank. The banks' power is their fixed
1.5 mW each, taken from a view without the kit's power tables, so the power
figure and the IR drop are estimates in that sense. Sign-off judged the
banks in DRC and LVS by their LEF pins alone.
