==============================================================
r33: first layout of the portrait derivative (trial 1)
==============================================================

This trial took the plan of section Portrait derivative of the
specification as it stood after its review (V1 to V8): revision 2's RTL,
the 800 MHz settings of the base, the core turned to 122.58 x 159.03 um,
pins 12 um clear of the corners, the banks in their bands on the VSS bump
columns at x = 50 and 100 um, and 7 x 8 equal spare bins. It ran as ``make
tall-views`` at 8 threads, with the stages of commit 0fc5f64, and was judged
at placement, after the tree and at global route, then routed. The sign-off
ran on the routed database with the checks that a layout decides
(``signoff run signoff/khella_du_tall.toml --only
slack,electrical,corners,parasitics,ir,grid,routing,clocks,frozen,goals,power,placement,sdc,constrained,exceptions,size``),
and ``make tall-checks`` ran the project's own checks.

Paths before and after
======================

Worst setup path of each class at SS with the aged derate, in ps. Before
is the scratch placement of the plan (commit 7fa128f, 20 um spare bins,
ideal clocks, placement parasitics). After is the trial's routed database
with the flow's parasitics and the built tree, beside the base's routed
database of run r31 timed the same way.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (placement)
     - After (routed)
     - Base of r31 (routed)
   * - decode ports into the queue
     - +588.6
     - +410.5
     - +432.6
   * - queue banks to dispatch
     - +897.2
     - +883.8
     - +854.2
   * - dispatch to the ``ren_`` ports
     - +247.7
     - +189.9
     - +176.7
   * - into the ROB banks
     - +34.3
     - +41.2
     - +64.0
   * - ``cmp_`` ports into ROB status
     - +405.0
     - +287.0
     - +268.2
   * - ROB banks to retire
     - +375.2
     - +394.2
     - +338.2
   * - retire to the ``ret_`` ports
     - +499.6
     - +441.7
     - +431.7
   * - ``evt_`` ports in
     - +360.0
     - +320.2
     - +333.2
   * - free lists out
     - +19.7
     - +47.9
     - +45.8
   * - thread selector
     - +9.6
     - +31.5 (the worst)
     - +29.2 (the worst)
   * - share accounting
     - +12.3
     - +34.1
     - +35.9

The ROB read address, which the plan expected at about +27 ps, came to
+41.2 ps: its worst path now starts at a row register of ``u_rob`` rather
than at ``flush_drained_q``. The port classes lose the ideal clock's
margin to the tree's latency, as in the base.

.. list-table:: Trial 1 by stage (flow timing), ps
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Design area (um2, with the banks)
   * - detailed placement
     - +8.4
     - +4.9
     - 10,839
   * - the tree as built
     - -42.7
     - -37.5
     - 10,940
   * - after the tree's repairs
     - +41.9
     - +10.1
     - 11,010
   * - global route
     - +28.1
     - +10.0
     - 11,048
   * - routed, after the last repair
     - +31.5
     - +5.3
     - 11,048

Global route left 613 gcell edges over their adjusted capacity by 712
tracks, all with free tracks (the base: 1,149 edges, 1,344 tracks), and
detailed routing ended with 0 violations.

Sign-off and own checks
=======================

Every check of the run passed but ``goals``, which failed only because the
throughput figures come from the bench, which the run left out::

    setup/func/SS   +47.8 ps  fetch_done_count_q[0] to u_thread_select.fetch_valid[1]
    hold/func/FF    +10.6 ps     hold/func/SS   +25.1 ps
    setup/func/FF  +417.6 ps     setup/shift/SS +245.1 ps
    drop/VDD  1.13 %, 7.89 mV at u_uop_queue.u_bank_1.u_macro (62.5, 145.68)
    drop/VSS  1.47 %, 10.3 mV at output59238 (124.335, 140.4)
    total     24.84 mW on the run test=workload, mode func, corner TT
    frozen    ports: 0 changes
    port_skew/func/SS/clk 17.2 ps (at most 62.5), 0 of 1034 port registers over

The own checks (``make tall-checks``) all passed: the floorplan check with
the new outline (core 122.580 x 159.030 um, die 126.90 x 163.35 um, ratio
0.771 width over height), 51.4% at the floorplan, pin sides and pitch,
bands and keep-outs, 16 chains of 8,580 flops, 49 spare groups (543 cells,
61.5 um2) with the nearest reach 35.1 to 37.4 um; scan shift with 0 faults
and capture of 6,721 flops at their reset values; no unknown after reset;
the pick clock check; insertion delay 254 ps (mean 236) with no clock wire
outside M5 to M7; 612 hold cells; SLVT 0.3% of the cells after layout.

.. list-table:: Derivative against the base of release 1.3.1 (r31)
   :header-rows: 1

   * - Figure
     - Base (r31)
     - Trial 1
   * - setup at SS / FF, ps
     - +43.7 / +405.5
     - +47.8 / +417.6
   * - hold at FF / SS, ps
     - +10.8 / +28.0
     - +10.6 / +25.1
   * - power on the workload, mW
     - 25.449
     - 24.841
   * - cell area, um2
     - 9,189.4
     - 9,064.5
   * - static IR drop, VDD / VSS
     - 1.01% / 0.90%
     - 1.13% / 1.47%
   * - routed wire, um (sign-off)
     - 546,562
     - 516,699
   * - insertion delay of ``clk``, most and mean, ps
     - 269 and 249
     - 254 and 236
   * - hold cells
     - 691
     - 612

Cause and decision
==================

The taller die brought no path near its limit. The bands stand 36.7 um
farther apart, but the port and macro paths that cross between them keep
their slack, and the worst paths stay in the thread selector and the share
check, which are local. The narrower die shortened the wire by 5.5% and the
tree by 15 ps, and the workload's power fell by 0.6 mW with it.

The drop is higher than the plan's 1.25%. The VDD figure is where finding
V1 put it, at the north end of a queue bank (1.13%, against 1.01% at the
same bank in the base). The VSS worst point is new: an output port buffer
on the east edge at (124.3, 140.4) um. The VSS pad columns stand at x = 0,
50 and 100 um, so the bumps feed no VSS strap east of x = 108.6 um, and
the east 16 um of the core draws its VSS current through the M8 straps
alone. The base had a strip of the same kind on VDD (east of x = 133 um)
and read its worst points at the banks, so the strip alone does not
explain the figure. We did not trace it further. It keeps 0.53 points to
the limit, so the grid stays as it is, and the integration notes give the
point.

No second means was needed. The trial's settings went unchanged into the
release commit 72414ce, whose clean build and sign-off are record r34.

Not run in this trial: DRC, LVS, equivalence, the gate-level and bench
runs, coverage, mutants and crossings (all in r34). Nothing judged
crosstalk.
