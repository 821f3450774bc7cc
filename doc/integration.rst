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

Figures below name the run that made them. Run r39 is the clean build and
sign-off of release 1.6.1 from commit 4745a06 on a new build machine, with
``make signoff SIGNOFF_ARGS=--record`` over all five configurations. Its
build wrote the committed abstracts byte for byte and new timing models,
which commit 20ae388 holds (section Releases). Figures of r39 are the
base's unless a revision, the grade or the derivative is named. Run r37 was
the sign-off of release 1.6 from commit 3fee368. A few figures were
measured only on the layouts of release 1.6 or earlier and were not
measured again. Each of them names its run or build and says so. A figure
of any other run or build names it.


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
   * - 1.3
     - 563ee3c
     - 0 (base), 1, 2
     - ``build/flow/`` and ``views/``, ``build/eco/`` and ``views/r1/``,
       ``build/eco2/`` and ``views/r2/``
     - spare cells in the base (section Spare cells), revision 1 by the
       same ECO on it, and revision 2 (``THREAD_CFG`` bit 3
       ``no_l2_flush``) as a change of metal and vias alone on revision 1;
       same pins, outline, banks and grid (run r25)
   * - 1.3.1
     - c9bef6b
     - 0 (base), 1, 2
     - ``build/flow/`` and ``views/``, ``build/eco/`` and ``views/r1/``,
       ``build/eco2/`` and ``views/r2/``
     - the routing stages route a clock net again where it left M5 to M7,
       so the base meets the clock layer rule (record r27); same pins,
       outline, banks, grid, spares and function as 1.3 (run r31)
   * - 1.4
     - c9bef6b
     - 2
     - ``build/g900/`` and ``views/g900/``
     - the 900 MHz grade, a layout of its own with the function of
       revision 2 and the abstract of 1.3.1 (section The 900 MHz grade,
       run r31)
   * - 1.5
     - 3f332fd
     - 2
     - ``build/tall/`` and ``views/tall/``
     - the portrait derivative, a layout of its own with the function of
       revision 2 in an upright outline, with its own abstract and model
       (section The portrait derivative, run r34); the other four
       configurations as in 1.3.1 and 1.4
   * - 1.6
     - 3fee368
     - 0 (base), 1, 2 (revision 2, grade, derivative)
     - all five folders, and ``views/`` with its subfolders
     - the register port no longer lets a core reset that falls close to a
       ``cfg_clk`` edge split its handshake (interface specification,
       section Reset), and all five configurations are laid out anew with
       the same pins, outline, banks and grid; spare groups placed anew by
       the same rule; new timing models (runs r36, r37)
   * - 1.6.1
     - 4745a06
     - 0 (base), 1, 2 (revision 2, grade, derivative)
     - all five folders, and ``views/`` with its subfolders
     - the bank clock pins are driven within the 80 ps clock transition at
       SS, and all five configurations are laid out anew with the same
       pins, outline, banks, grid and spare plan; new timing models (run
       r39)

Each release is rebuilt from its commit with ``make``, which runs the
layout of the base and, from release 1.1 on, the ECOs on it:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Release
     - Command
     - Result
   * - 1.0.1
     - ``git checkout 4011cf8 && make``
     - base under ``build/flow/``
   * - 1.1
     - ``git checkout 9b13e9e && make``
     - base of 1.0.1 under ``build/flow/``, revision 1 under
       ``build/eco/``
   * - 1.2
     - ``git checkout 84b3fef && make``
     - base under ``build/flow/``, revision 1 under ``build/eco/``
   * - 1.3
     - ``git checkout 563ee3c && make``
     - base with spares under ``build/flow/``, revision 1 under
       ``build/eco/``, revision 2 under ``build/eco2/``; the base and
       revision 1 equal those of b7eb4d0, where run r25 built them
   * - 1.3.1 and 1.4
     - ``git checkout c9bef6b && make``
     - base under ``build/flow/``, revision 1 under ``build/eco/``,
       revision 2 under ``build/eco2/`` and the grade under
       ``build/g900/``, all from this one commit (run r31)
   * - 1.5
     - ``git checkout 3f332fd && make && make tall-views``
     - the four configurations of 1.3.1 and 1.4, byte for byte as built
       at c9bef6b, and the derivative under ``build/tall/``, all from this
       one commit (run r34), and from the next commit on ``make`` alone
       builds all five
   * - 1.6
     - ``git checkout 3fee368 && make``
     - all five configurations from this one commit (run r37), with the same
       views and sign-off figures as 8fd8cbd (run r36)
   * - 1.6.1
     - ``git checkout 4745a06 && make``
     - all five configurations from this one commit (run r39)

``make signoff`` on the same commit adds the sign-off runs, which the
records r16, r18, r22, r25, r31, r34, r36, r37 and r39 give. Release 1.3's
revision 2 was built again at 563ee3c after a change of its stage, so its
base and revision 1 come from b7eb4d0. Releases 1.3.1 and 1.4 build all four
configurations from one commit, and release 1.5 all five. Its build of the
four older configurations wrote the committed abstracts and models of 1.3.1
and 1.4 again byte for byte.

Release 1.6 has the pins and abstract of 1.5 in every configuration, byte
for byte, because each layout now places its pins from the committed
abstract, and new timing models. An access that was under way when a core
reset began can now be acknowledged at the first ``cfg_clk`` edge of the
reset, with data from before it (interface specification, section Reset).

Release 1.6.1 has the pins and abstract of 1.6 in every configuration,
byte for byte, and new timing models, which a chip built with 1.6 must read
in their place. Its function is that of 1.6.

Release 1.3 has the pins and abstract of 1.2 in each configuration (line
for line past the first, which names the make target), and new timing
models, since the base was placed and routed again around the spares.
Revision 2 changes only registers and their read-back: firmware that sets
``no_l2_flush`` reads ``ID`` bits 15:12 first, which give 2, and a block of
revision 0 or 1 ignores the bit. Its timing model is written from the
database of revision 2, so the arcs of the rerouted nets carry their new
wires.

Release 1.2 has the pins and abstract of 1.0.1 and a new timing model,
since its cells are mostly RVT: its clock-to-output times and the tree's
arrival differ (mean arrival at SS 233.6 ps in r22 against 247.7 ps in r16).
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


The 900 MHz grade
=================

From release 1.4 the block comes in a second grade with ``clk`` at 900 MHz
(1.111 ns). It is a layout of its own, built from revision 2's RTL (so
``ID.revision`` reads 2) by the same scripts, with the period and the
grade's two layout settings given by make (specification, section 900 MHz
grade). The chip takes either grade in the same place:

* The abstract is the same. The grade's pin stage writes every signal pin
  where the 800 MHz abstract has it, and ``views/g900/khella_du.lef``
  equals ``views/khella_du.lef`` line for line past the first, which names
  the make target. The outline, banks, grid, bumps and pin order are those
  of the base, and the grade's sign-off freezes ports, pins, pin order and
  outline against the base's final database.
* The timing model and the SDC belong to the grade:
  ``views/g900/khella_du_ss_aged.lib``, and the SDC of each mode at SS and
  FF under ``build/g900/views/``. A chip built for 900 MHz reads these in
  place of the 800 MHz ones.

Every functional port budget is the same share of the period in both
grades, rounded up to 0.1 ps at 900 MHz:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Interfaces
     - Share
     - 800 MHz (ps)
     - 900 MHz (ps)
   * - decode, retire, scan pins of chains 0 to 14
     - 40.0%
     - 500
     - 444.4
   * - fetch steering, issue-queue credits
     - 44.8%
     - 560
     - 497.8
   * - rename/map, miss and branch events
     - 50.0%
     - 625
     - 555.5
   * - completion
     - 54.4%
     - 680
     - 604.4

The register port keeps 40% of ``cfg_clk`` (4 ns), chain 15 stays on
``cfg_clk``, scan shift stays at 10 ns, and the bounds on the resets and
the register-port crossing are one core period in each grade. The spare
groups follow the grade's own placement (48 groups of 532 cells in run
r39, four of them with a ``cfg_flop``), so a metal fix is drawn for each
grade on its own database.

``make g900-views`` builds the grade under ``build/g900/``, and ``make
g900-views-update`` copies its abstract and model to ``views/g900/``.

The grade's sign-off in run r39 ended SIGNOFF OPEN with 29 checks passed
and only ``mutants`` open: 25 of 30 mutants caught, 26 needed, a row of
the sign-off's pending list whose cause is the mutant check's fixed CPU
limit (record r31). Its own goals held. The figures below are that
run's, the cell and clock figures from the project's own checks on the
grade's final layout.

.. list-table:: The 900 MHz grade, run r39
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Grade
     - Limit
   * - Setup at SS and FF, functional mode
     - +37.3 and +333.7 ps
     - 0 ps
   * - Hold at SS and FF, functional mode
     - +22.7 and +11.2 ps
     - 0 ps
   * - Power on the workload at 1.111 ns
     - 27.00 mW, of which 12.30 mW the banks
     - 27.6 mW (goal)
   * - Cell area (project's cell report)
     - 9,179.3 um2
     - 9,650 um2 (goal)
   * - SLVT cells after layout (project's cell report)
     - 6.7% (4,439 cells), 8.3% at synthesis
     - 32%
   * - Hold cells (project's cell report)
     - 792
     - 1,742
   * - Insertion delay of ``clk`` at SS, late, most and mean (project's
       clock report)
     - 282.0 and 257.6 ps
     - 350 ps
   * - Static IR drop
     - 1.03% on VDD, 0.92% on VSS
     - 2% per rail

The portrait derivative
=======================

From release 1.5 the 800 MHz block also comes in an upright outline, for a
core whose slot for it stands about 1.3:1 in height over width. The die is
126.90 um wide and 163.35 um high, which is the base's die with its sides
exchanged (core 122.58 by 159.03 um). It is a layout of its own, built
from revision 2's RTL (so ``ID.revision`` reads 2) by the same scripts with
the settings of ``flow/outline_tall.tcl`` (specification, section Portrait
derivative). The chip takes it as follows:

* The ports are those of the 800 MHz block, name for name and direction
  for direction, and the derivative's sign-off freezes them against the
  base's final database. Every interface keeps its edge: decode and fetch
  on the north, rename/map and the issue-queue credits on the east,
  completion, retire and the events on the south, the register port,
  clocks, resets and scan pins on the west.
* The abstract is its own, ``views/tall/khella_du.lef``. The pin placer
  set each pin on its edge anew, 12 um or more from the corners, so pin
  positions and the order along each edge differ from the base's and must
  be read from that file. The top's floorplan and routing to the block
  follow it.
* The constraints and timing budgets are the 800 MHz block's: the same
  port budgets, clocks, modes and SDC, written for the derivative's tree
  under ``build/tall/views/`` (each mode at SS and FF).
* The timing model is its own, ``views/tall/khella_du_ss_aged.lib``, from
  the derivative's routed database.
* The bumps of the new slot must stand at the same phase to the
  derivative's lower left corner as in the old slot: VDD pads centred at x
  and y = 25, 75 and 125 um, VSS pads at x = 0, 50 and 100 um and y = 0,
  50, 100 and 150 um. The bank pairs and the M9 straps follow that map.

Its worst static drop is on VSS at the east edge (1.59% at (124.5, 135.5)
um in run r39), where the last VSS pad column ends 16 um short of the
core's edge, so a chip that loses more than usual above the block there has
less margin than over the base.

``make tall-views`` builds the derivative under ``build/tall/``, and
``make tall-views-update`` copies its abstract and model to
``views/tall/``. The spare groups follow its own placement (50 groups of
552 cells in run r39), so a metal fix is drawn on its own database.

.. list-table:: The portrait derivative, run r39
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Derivative
     - Limit
   * - Setup at SS and FF, functional mode
     - +42.8 and +415.6 ps
     - 0 ps
   * - Hold at SS and FF, functional mode
     - +22.2 and +10.8 ps
     - 0 ps
   * - Power on the workload at 1.25 ns
     - 25.24 mW, of which 12.17 mW the banks
     - 25.96 mW (goal)
   * - Cell area (sign-off)
     - 9,144.2 um2
     - 9,373 um2 (goal)
   * - Hold cells (project's cell report)
     - 646
     - 1,742
   * - Insertion delay of ``clk`` at SS, late, most and mean (project's
       clock report)
     - 275.3 and 257.4 ps
     - 350 ps
   * - Static IR drop
     - 1.13% on VDD, 1.59% on VSS
     - 2% per rail
   * - Mean pin pitch, north, east, south, west (project's floorplan
       check)
     - 0.195, 0.346, 0.254 and 1.244 um
     - a track of the pin layer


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
     - r39
   * - Core
     - 159.03 by 122.58 um, 19,494 um2
     - r39
   * - Cells at synthesis (``PREGS`` = 192)
     - 57,228, of which 8,520 registers
     - r39
   * - Cells after layout
     - 65,879, of which 530 spares
     - r39
   * - Cell area
     - 9,143.8 um2
     - r39
   * - Utilization at the floorplan
     - 51.6%
     - r39
   * - Utilization, final
     - 57.1%
     - r39
   * - Banks
     - eight, 8.36 by 28 um each
     - kit LEF

Revisions 1 and 2 have 65,929 cells and 9,150.5 um2 after layout in run
r39, since revision 1 adds its cells and revision 2 only rewires spares.
The outline was sized at RTL freeze and is fixed, so the banks and the grid
stay on the bump map. The specification gives the count by unit. Signals
use M1 to M7, and M8 and M9 carry the block's grid.


Hand-off views
==============

``make views`` builds every view of the base from a clean checkout and the
installed tools. In run r37, on the build of release 1.6, its layout stages
and views took 129 s in all at eight threads, beside the grade's build (the
stage times in ``build/flow/logs/times.txt``), after a synthesis of 45 s.
The files lie under the build folder ``build/flow/`` as the table gives
them, and ``make eco-views`` and ``make eco2-views`` write those of
revisions 1 and 2 under ``build/eco/`` and ``build/eco2/`` with the same
names. The abstract and the timing model are also committed, the base's
under ``views/`` at the top of the repository and those of the revisions
under ``views/r1/`` and ``views/r2/``, where ``make views-update``, ``make
eco-views-update`` and ``make eco2-views-update`` copy a fresh build.
Sign-off can compare a committed view with the one it has just built, so
each begins with a line naming its generator, and neither holds a date or a
path. Two clean builds at the same thread count gave byte-identical DEF,
SPEF, abstract and model on layouts before release 1.0.1 (commits 28b274b
and 1636e7f, whose layout scripts are the same), and DEF and SPEF were not
compared again since. The abstracts of run r39's build equal the committed
ones byte for byte in all five configurations, its timing models are the
ones committed in 20ae388, and its sign-off found each committed view equal
to the rebuilt one.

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
cells before DRC and LVS of the chip. The block's sign-off (r39) took the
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
refused. In run r39 it found no fault in the abstract of any of the five
configurations.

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
of the block's own arrival on the build of commit 28b274b, before release
1.0.1, which was not repeated on a later layout. The comparison below finds
the ratio holding from 10 to 80 ps of clock transition (run r39).

Before scaling, the writer's tables read 451.1 and 429.3 ps for
``ren_valid[0]`` late and early where the block gave 504.3 and 408.5 ps
(build of commit 1636e7f, before release 1.0.1), so the grade was missing
from them.

``make views`` compares the model with ``report_checks`` and
``report_clock_latency`` on the routed block, with the same SDC and derates.
The transition at both clock ports is set to 10, 40 and 80 ps in turn, the
last being the clock limit. At each, the setup and hold of ``dec_valid``,
``cmp_valid[0]`` and ``cfg_req`` are compared at data transitions of 10, 40
and 80 ps, with clock to output of ``ren_valid[0]`` and ``ret_valid[0]`` at
10 fF and the insertion delay of both clocks. Every entry must agree within
1 ps, or within the tolerance of a cause written in
``flow/model_compare.tcl``, or ``make views`` fails. Note that each output
pin of the model has a capacitance of its own (on ``ren_valid[0]`` the 0.75
fF of wire from its output buffer to the pin in the base of run r39), which
the top's timer adds to the load at which it reads the tables. The
comparison reads them the same way.

.. list-table:: Model against block, largest difference, run r39 (78 entries in each configuration)
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - Arcs
     - Entries
     - Base
     - Revision 1
     - Revision 2
     - Grade
     - Derivative
   * - setup and hold of ``dec_valid``, ``cmp_valid[0]``, ``cfg_req``
     - 54
     - 0.03 ps
     - 0.03 ps
     - 0.03 ps
     - 0.05 ps
     - 0.03 ps
   * - clock to output of ``ren_valid[0]``, ``ret_valid[0]``, 10 fF
     - 12
     - 0.72 ps
     - 0.71 ps
     - 0.71 ps
     - 0.56 ps
     - 0.23 ps
   * - insertion delay of ``clk`` and ``cfg_clk``, early and late
     - 12
     - 0.12 ps
     - 0.12 ps
     - 0.12 ps
     - 0.10 ps
     - 0.14 ps

No entry is off by more than 1 ps, so no cause is written. Every entry is
listed in ``views/khella_du_ss_aged.compare.txt`` of each build. At the 10
ps clock transition, for example, the base's model gives 574.5 ps late from
``clk`` to ``ren_valid[0]`` and the block 574.0 ps (run r39).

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
``constraints/`` with the grade in run r15 (FF hold +10.94 ps, SS setup
+47.21 ps in the functional mode). That was measured on a layout before
release 1.0.1 and not again on a later one. ``constraints/`` holds the
mode files and ``grade.tcl``, which set the right derates for any corner.


Pins and port budgets
=====================

Pins are grouped by interface on the edges that face their partners. Every
port is timed for a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load. The
budgets are the specification's input and output delays at the core clock,
counted from the mean clock arrival at the registers. The pin counts are
those of the abstracts of run r39, which are the same in all five
configurations.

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
rename and scheduler partitions. ``cfg_clk`` runs the register port at 100
MHz, asynchronous to ``clk``. In scan shift both clocks come from the
tester at 10 ns.

.. list-table:: Clock trees of the base, run r39
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``clk``
     - ``cfg_clk``
   * - Sinks (project's clock report)
     - 8,492
     - 102
   * - Insertion delay at SS, late, most and mean (project's clock report)
     - 269.0 and 249.2 ps
     - 157.4 and 156.4 ps
   * - Worst clock-pin transition at SS (project's clock report)
     - 64.5 ps (a clock gate's ``CLK`` pin)
     - 27.8 ps (a clock gate's ``GCLK`` pin)
   * - Model's tree arcs, early and late, at 10 ps clock transition
     - 157.4 and 256.0 ps
     - 122.7 and 153.7 ps
   * - The same at 80 ps clock transition
     - 172.7 and 273.8 ps
     - 139.0 and 173.0 ps
   * - Mean arrival at the registers at SS (sign-off)
     - 231.5 ps
     - 142.9 ps
   * - Largest skew of a port register from that mean at SS (sign-off)
     - 18.6 ps (at most 62.5)
     - 1.6 ps (at most 500)

Every clock pin of the five configurations is within the 80 ps clock-path
limit at SS in run r39, at worst 64.5 ps in the base and both revisions,
68.7 ps in the grade and 69.0 ps in the derivative. Each bank clock pin
(``rclk`` and ``wclk``, 25 fF each) is driven by a leaf buffer of its own,
a ``BUFx6f``, and sees 41.8 to 44.0 ps.

The tree has 910 buffers (112.4 um2) over 1,290 clock nets, of which 322
lie above the leaf buffers (the project's cell and clock reports).
Revisions 1 and 2 have the same tree with eight more ``clk`` sinks. Their
insertion delay at most is 269.1 ps in revision 1 and 269.3 ps in
revision 2, and the mean arrival of ``clk`` at SS is 231.6 ps and 231.8 ps
(run r39). The clock report found no clock wire above the leaf buffers
outside M5 to M7 in any of the five configurations.
The base of release 1.3 failed that check in run r25 with 0.096 um of M4 on
``clknet_2_2__f_clk``, which the routing fix of release 1.3.1 removed
(record r27).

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
lower (it is 320 ps in the SS register library). The written SDC files of
run r39 carry exactly the values of their corner, with no difference in the
30 settings that ``make views`` checks in any file of the five
configurations. At FF, for example, they hold
``set_timing_derate -cell_delay -late -clock 1.05`` and ``-data 1.1235``,
``-net_delay -late 1.05``, ``-early 0.95``, 1.177 and 0.90 on the banks,
``set_max_transition 150`` and ``-clock_path 80``.


Power and the grid feed
=======================

Run r39 gave 25.03 mW on the sustained workload, of which 12.28 mW are
the eight banks at their fixed figure of about 1.5 mW each. Revisions 1
and 2 gave 25.03 mW as well. The static drop of the base is 1.02% on VDD
(7.16 mV) and 0.91% on VSS (6.37 mV), both at bank 1 of the queue, and
both revisions gave the same drops.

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
after the tree, so a chain's ends can lie away from the west scan pins.
The chains also carry the spare flops (section Spare cells). In run r39
the project's scan shift check traced 8,564 flops in the base, with its 50
spare flops, 564 or 565 on each ``clk`` chain and 98 on chain 15, and
shifted every chain without a fault. Revisions 1 and 2 hold 8,572 flops,
since revision 1 adds eight to chain 13, and passed the same way. The grade
and the derivative have chains of their own, each of 8,578 flops with 52
spare flops and 565 or 566 flops on each ``clk`` chain, and chain 15 holds
100 flops in the grade and 98 in the derivative. Both passed as well.
``SDFH`` has only a QN output, so a chain inverts its data when it holds an
odd number of flops.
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
design they are these, the same in all five configurations of run r39:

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
       ``u_answer_sync.sync_out``
     - 35
     - no reset by design. Up to release 1.5 ``armed`` was here too, cleared
       only in the first cycle of a reset; from release 1.6 the core reset
       clears it

The spare flops hold no register of the RTL. A free one loads its tie
cell's 0, and those that revision 2 uses hold ``no_l2_flush``, which resets
to 0, so the check expects every spare flop at 0. On the final layout of
the base in run r39 it compared 6,706 flops (the 6,656 reset in the RTL,
652 of them to 1, and the 50 spares) after both loads and found no
mismatch and no unknown value. The 1,858 flops in the table were left out.
Revisions 1 and 2 compared 6,714 flops, and the grade and the derivative
6,720 each, with the same result. The whole check took 59 s on the base.
Its parts were timed only on the build of commit 67f3e3d, a layout before
release 1.0.1, and not again since. There the RTL runs took about 16 s of
66 s and the capture about 6 s of the netlist simulation. On a netlist
copy in which the ``rst_n`` input of the bypass gate is moved to
``scan_mode`` (``tests/cases/scan_shift_sim/cut_reset_bypass.tcl``), so
that the core domain never sees its reset in scan mode, the shift still
passed and the capture failed with 6,104 mismatches, 467 of them unknown
(run r39).


Spare cells
===========

From release 1.3 the base holds spare cells, so that later fixes of a few
gates need only new metal and via masks. Revision 2 was made that way
(``eco/r2_no_l2_flush.tcl``), and a fix of the chip team can follow it.

The spares come in groups, one in each 20 um bin of the core that holds
at least 40 um2 of placed cells, at the centre of that bin's cell area
(48 groups in the base).
Each group is named ``spare_C_R`` after its bin's column and row from the
core's lower left corner, and each cell ``spare_C_R_KIND``:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Kind
     - Cell
     - Wiring in the base
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - D on the tie net; CLK on a leaf of ``clk``; SE on ``scan_en``; in
       a ``clk`` scan chain, QN driving the next scan input
   * - ``cfg_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - as ``flop``, on ``cfg_clk`` and in chain 15; only in the groups
       whose bins hold register-port flops (two in the base)
   * - ``nor2_a``, ``nor2_b``
     - ``NOR2x1_ASAP7_75t_L``
     - inputs on the tie net, output open
   * - ``nand2``, ``and2``, ``or2``
     - ``NAND2x1``, ``AND2x2``, ``OR2x2``
     - inputs on the tie net, output open
   * - ``ao21``, ``ao22``
     - ``AO21x1``, ``AO22x1``
     - inputs on the tie net, output open
   * - ``inv``, ``buf``
     - ``INVx2``, ``BUFx4``
     - input on the tie net, output open
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - drives ``spare_C_R_tied``, which reaches every tied input of the
       group

All are LVT. In the base they are 530 cells and 59.5 um2, 0.65% of the
cell area, and the final layouts of the base and both revisions hold all
of them (run r39). The grade has 532 spare cells in 48 groups (60.2 um2,
0.66%), four of them ``cfg_flop``, and the derivative 552 in 50 groups
(62.0 um2, 0.68%), two of them ``cfg_flop``. The project's floorplan check
with ``--spares`` measures how far, x plus y, every cell of the core lies
from the spares of each kind, and every register-port cell from a
``cfg_flop`` (table at the end of this section). The spares are fixed in
place, and the layout stages keep them from repair. The floorplan check
fails on a spare that was resized, moved or removed, and on a reach over
40 um.

To use a spare, take its input off the group's tie net and join it to the
new net, and give its output a new net. A spare is free while every input
that is neither CLK, SE nor SI is on its tie net and its output (a flop's
D, for a flop) has no load beyond the scan hop. A spare flop is already on
the tree and in a chain, so using it changes neither: only D and the loads
of QN change. It runs on the free clock, so a register behind a clock gate
is built as an enable mux in front of D, which the sign-off equivalence
proves as an enable. The spare gates and tie nets are marked as not to be
touched in the database. Clear that mark on the spares that a fix uses.

Revision 2 used 27 spares (4 flops, 5 ``NOR2``, 5 ``AO21``, 3 ``AO22``, 4
``AND2`` and 6 ``INV``) in seven groups from ``spare_0_0`` to
``spare_1_3``, near the register port and the share check, and rerouted
52 nets in the sign-off's count (run r39). The stage's own report is
``build/eco2/reports/eco2.spares.rpt``, and in that run it gave a worst
slack through a used spare of +375.1 ps for setup at SS and +33.0 ps for
hold at FF. The specification (section Release 1.3) puts the cost of a new
wire of 25 um at about 26 ps at SS with the aged derate, and that of a
spare gate put into a path at 80 to 100 ps with its two wires. A new
wire also loads the base net that it joins. On the layout of release 1.3
the first form of revision 2 took four base nets over the 150 ps
transition limit (up to 202 ps, record r25), and its stage now moves the
spare inputs of such a net behind a spare buffer. A mask at the flush
request's D missed setup by 28.5 ps on a layout before release 1.3
(record r24). Neither was measured again on a later layout.

A fix that makes the same change in each of the four threads, such as a
register bit per thread, takes four spares of a kind, and the farthest of
them sets the length of its new wires. Besides the nearest spare of each
kind, the floorplan check gives the largest distance from a cell to its
fourth-nearest.

.. list-table:: Farthest spare from a cell of the core, x plus y, run r39
   :header-rows: 1
   :widths: 46 18 18 18

   * - Spares that a fix takes
     - Base (um)
     - Grade (um)
     - Derivative (um)
   * - one of any ``clk`` kind
     - 30.6 to 33.8
     - 36.5 to 38.7
     - 34.9 to 37.7
   * - four of a kind that each group holds once (``flop``, ``nand2``,
       ``and2``, ``or2``, ``ao21``, ``ao22``, ``inv``, ``buf``)
     - 55.8 to 57.6
     - 56.7 to 59.1
     - 65.2 to 67.0
   * - four ``NOR2x1`` (``nor2_a`` and ``nor2_b``)
     - 40.2
     - 42.0
     - 45.8
   * - one ``cfg_flop``, over the register port's cells
     - 19.8
     - 20.6
     - 19.1
   * - four ``cfg_flop``
     - none, two spares
     - 62.8
     - none, two spares

Four spares of a kind that each group holds once come from four groups. In
the base the farthest lies 23 to 25 um beyond the nearest and past the 40
um bound. By the specification's figure of 26 ps for 25 um of new wire on a
``NOR2x1`` at SS with the aged derate, that adds about 24 to 26 ps to each
such wire. Four ``NOR2x1`` come from two groups and reach up to 40.2 um in
the base, just past the 40 um bound, and further in the grade and the
derivative. A spare flop's QN wire of 56 um in the base or 57 um in the
grade is close to the 60 um (12 fF) at which an ``SDFHx1`` breaks the 150
ps transition limit at SS (Khella-DU design review, case S3), and the 67
um of the derivative is past it. A register of four flops whose loads lie
apart should therefore keep a spare buffer in hand for each far QN. The
flops of threads 2 and 3 in revision 2 came 44 and 48 um at most from the
cells they join (run r39). The worst cell of each ``clk`` row lies at the
edge of the core, where a fix is unlikely: a port buffer in a corner for
four spares (the input buffer of ``scan_in[0]`` in the base), and a port
or clock buffer for one. The base and the derivative have two ``cfg_flop``
spares, so a register of three or four bits on ``cfg_clk`` has no fix by
metal alone there. The grade has four.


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
