=====================================================
r20: where the cells and the power of release 1.0.1 go
=====================================================

This record reads the build of r16 (commit 4011cf8, release 1.0.1) and
changes nothing. Cells are classed by ``scripts/cell_report --netlist`` on
the final DEF, with the synthesized netlist to find the cells that repair
resized (commit cb1c84a). Power comes from the
sign-off power check of r16: the groups from its report, and the same
figures split by cell class from its table of instances
(``power/instances.tsv``). Hold paths were read with the layout tool on
``4_2_scan_order`` (the built tree before any repair, placement
parasitics, layout SDC with the test pins free) at the fast corner.

Cells after layout
==================

The final layout holds 69,427 cells against 56,888 at synthesis; the cell
area grew from 7,475 um2 (synthesis, banks aside) to 9,281 um2. Every cell
is LVT apart from 48 SLVT cells (0.1%).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share of area
   * - other logic (as synthesized)
     - 37,013
     - 4,115.9
     - 43.8%
   * - flops
     - 8,521
     - 3,134.7
     - 33.4%
   * - repair buffers
     - 7,800
     - 589.9
     - 6.3%
   * - resized logic
     - 4,430
     - 497.5
     - 5.3%
   * - hold cells
     - 3,484
     - 297.0
     - 3.2%
   * - QN inverters
     - 3,921
     - 180.3
     - 1.9%
   * - rebuilt logic
     - 1,186
     - 125.0
     - 1.3%
   * - tree buffers
     - 819
     - 113.6
     - 1.2%
   * - taps and end caps
     - 3,610
     - 105.3
     - 1.1%
   * - clock gates
     - 378
     - 104.7
     - 1.1%
   * - port buffers
     - 1,081
     - 83.2
     - 0.9%
   * - tie cells
     - 641
     - 28.0
     - 0.3%
   * - scan hop buffers
     - 153
     - 11.2
     - 0.1%

Repair buffers are the cells named by design rule and setup repair; 7,461
of them were already there after the first global placement, whose
timing-driven passes added 658 um2 (8.2%) of buffers and sizes
(``GPL-1013``). Resized logic is synthesized logic whose master changed:
the setup repair after the tree alone resized 8,027 cells (5,589 up, 2,418
down) although no endpoint missed its margin before it.

Hold cells by stage and by cause
================================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends below the margin
     - Cells added
     - Margin (ps)
   * - after the tree
     - 1,224
     - 2,250 (and 91 during setup repair)
     - 10
   * - global route
     - 68
     - 715
     - 10
   * - routed ECO
     - 0
     - 409
     - 5

At the routed ECO no end missed hold; the layout tool padded 616 ends that
met the margin narrowly, and at global route it did the same beyond the 68
ends that missed. 2,010 hold cells are BUFx2 and 1,474 BUFx4, because the
kit's hold buffers (``HB1xp67`` to ``HB4xp67``) fall under the ``*xp*``
pattern that bars the weak cells everywhere.

Of the 648 ends below 10 ps on the built tree before repair, 491 start at
input ports, 101 end at bank write pins and 56 are register to register.
The input ports have a minimum delay of 0 from the mean clock arrival,
and their registers sit on leaves about 19 ps later than that mean at the
fast corner (``cfg_addr[4]``: arrival 110.0 ps, required 121.6 ps). Every
one of the 56 register paths has its capture clock 20 to 43 ps later than
its launch clock and would meet the margin with no skew. The chains of
hold cells end on 665 flop data pins, 136 scan inputs and 14 scan enables,
and the rest on gates in front of them; 736 chains hold one cell and 481
three or more.

Power on the workload
=====================

Sign-off power of r16 at the typical corner on the bench's workload, in
mW, by the check's own groups:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - total
     - 26.60
   * - macro (eight banks)
     - 12.18
   * - sequential
     - 4.50
   * - combinational
     - 7.12
   * - clock
     - 2.80
   * - internal
     - 7.63
   * - switching
     - 6.88
   * - leakage
     - 0.096

The same figures by cell class, from the check's table of instances:

.. list-table::
   :header-rows: 1

   * - Class
     - Internal
     - Switching
     - Total
   * - flops
     - 4.081
     - 0.399
     - 4.504
   * - repair buffers
     - 0.543
     - 2.358
     - 2.911
   * - tree buffers
     - 0.897
     - 1.689
     - 2.588
   * - other logic
     - 0.939
     - 0.991
     - 1.973
   * - hold cells
     - 0.636
     - 0.264
     - 0.904
   * - port buffers
     - 0.156
     - 0.369
     - 0.526
   * - resized logic
     - 0.131
     - 0.381
     - 0.518
   * - clock gates
     - 0.170
     - 0.037
     - 0.208
   * - QN inverters
     - 0.029
     - 0.138
     - 0.168
   * - rebuilt logic
     - 0.042
     - 0.065
     - 0.108

Leakage at the typical corner is 0.1 mW in all, so threshold voltage moves
power here mainly through internal energy and pin capacitance. In the
kit's typical tables an RVT ``BUFx2`` takes 2.5% less energy a transition
than the LVT one and has 3% less input capacitance (``BUFx4``: 7% and 3%).

The hold cells take 0.90 mW, 0.64 mW of it internal, because most of them
follow input ports whose decode and completion data change nearly every
cycle. The repair buffers drive the broadcast nets of the completion ports
into the ROB status (each ``cmp_exc_q`` bit feeds one tree of 19 to 29
buffers), and most of their 2.36 mW of switching is the load that the
nets would carry anyway.

The worst setup path
====================

The worst path at SS (slack +61.9 ps) launches at
``u_rob.g_row[42].exc_q[13]`` behind the row's clock gate and a leaf
buffer, 287.6 ps after the clock edge, and is captured at
``u_rob.rows_free_q[3]`` behind the ROB's free-mask gate at 231.5 ps, so
the path loses 56 ps to clock arrival. The gated branch also carries a
``BUFx24`` driving five leaf buffers (``clkbuf_0__009042_``), which the tree
takes from its root cell list; 36 ``BUFx24`` stand in the tree.

What was not looked at
======================

Crosstalk, the shift mode's power and the power at other corners were not
examined. The split by class uses instance names, so a cell that a later
step moved onto another net keeps the class of the step that made it.
